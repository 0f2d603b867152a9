// ----------------------------------------------------------------------------
// tb_cmd_sender.sv : 10 Mb/s command frames on cmd_rx_p
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_cmd_sender (
  output logic tx
);

  import tb_pkg::*;

  localparam real BIT_NS = 100.0;

  initial tx = 1'b1;

  // A frame is the flag, opcode, length, payload and two CRC bytes
  function automatic real frame_ns(int payload_bytes);
    return 10.0 * BIT_NS * (5 + payload_bytes);
  endfunction

  task automatic send_byte(input bit [7:0] value);
    tx = 1'b0;
    #(BIT_NS);
    for (int i = 0; i < 8; i++) begin
      tx = value[i];
      #(BIT_NS);
    end
    tx = 1'b1;
    #(BIT_NS);
  endtask

  task automatic send_frame(input bit [7:0] opcode, input bit [7:0] payload[$]);
    bit [15:0] crc;
    crc = 16'hFFFF;
    crc = crc16_byte(crc, opcode);
    crc = crc16_byte(crc, 8'(payload.size()));
    foreach (payload[i])
      crc = crc16_byte(crc, payload[i]);

    send_byte(8'h7E);
    send_byte(opcode);
    send_byte(8'(payload.size()));
    foreach (payload[i])
      send_byte(payload[i]);
    send_byte(crc[15:8]);
    send_byte(crc[7:0]);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  int writes = 0;
  int reads  = 0;

  // last register write, at the end of its frame
  bit [15:0] written_address;
  bit [31:0] written_data;
  event      register_written;

  task automatic write_reg(input bit [15:0] address, input bit [31:0] data);
    bit [7:0] payload[$];
    payload = '{address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    send_frame(8'h01, payload);
    writes++;
    written_address = address;
    written_data    = data;
    ->register_written;
  endtask

  // Any other opcode, from the case's command file
  int frames = 0;

  task automatic send_payload(input bit [7:0] opcode, input bit [7:0] payload[$]);
    send_frame(opcode, payload);
    if (opcode == 8'h01) begin
      writes++;
      written_address = {payload[0], payload[1]};
      written_data    = {payload[2], payload[3], payload[4], payload[5]};
      ->register_written;
    end else begin
      frames++;
    end
  endtask

  task automatic read_reg(input bit [15:0] address);
    bit [7:0] payload[$];
    payload = '{address[15:8], address[7:0]};
    send_frame(8'h02, payload);
    reads++;
  endtask

endmodule
