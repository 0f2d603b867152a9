// ----------------------------------------------------------------------------
// tb_cmd_payload.sv : command payload buffers and their refusal
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_cmd_payload;

  // ==========================================================================
  // Clock, reset, design
  // ==========================================================================
  localparam real CORE_PERIOD = 100.0 / 9.0;
  localparam real BIT_TIME    = 100.0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rx_pin = 1'b1;
  logic pl_ready = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  logic        reg_wr_en, reg_rd_en;
  logic [15:0] reg_addr;
  logic [31:0] reg_wr_data;
  logic        hk_valid;
  logic [15:0] hk_addr;
  logic [31:0] hk_data;
  logic [31:0] cmd_errors;
  logic        pl_valid, pl_first, pl_last;
  logic [7:0]  pl_opcode, pl_data;

  cmd_rx u_cmd (
    .clk         (clk),
    .rst         (rst),
    .rx_pin      (rx_pin),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wr_data (reg_wr_data),
    .reg_rd_data (32'd0),
    .payload_done (32'd0),
    .hk_valid    (hk_valid),
    .hk_ready    (1'b1),
    .hk_addr     (hk_addr),
    .hk_data     (hk_data),
    .cmd_errors  (cmd_errors),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_opcode   (pl_opcode),
    .pl_data     (pl_data),
    .pl_first    (pl_first),
    .pl_last     (pl_last)
  );

  // ==========================================================================
  // Checks, CRC-16 and line driver
  // ==========================================================================
  `include "cmd_line.svh"

  // ==========================================================================
  // Frames
  // ==========================================================================
  // Every frame sent is kept with its bytes, so the replay can be matched
  // against what was accepted. Byte values depend on the frame number.
  logic [7:0] sent_opcode [16];
  int         sent_length [16];
  logic [7:0] sent_bytes  [16][256];
  int         frames_sent = 0;

  function automatic logic [7:0] byte_of(input int frame, input int index);
    return 8'(frame * 37 + index * 11 + 5);
  endfunction

  // The frame's payload bytes start once the length byte has left, and
  // the event marks that point for the cases that act inside a frame.
  event length_sent;

  task automatic send_frame(input logic [7:0] opcode, input int length, output int frame);
    logic [15:0] crc;
    frame = frames_sent;
    frames_sent++;
    sent_opcode[frame] = opcode;
    sent_length[frame] = length;
    crc = 16'hFFFF;
    crc = (crc << 8) ^ crc_table[crc[15:8] ^ opcode];
    crc = (crc << 8) ^ crc_table[crc[15:8] ^ 8'(length)];
    for (int i = 0; i < length; i++) begin
      sent_bytes[frame][i] = byte_of(frame, i);
      crc = (crc << 8) ^ crc_table[crc[15:8] ^ sent_bytes[frame][i]];
    end
    send_byte(8'h7E);
    send_byte(opcode);
    send_byte(8'(length));
    -> length_sent;
    for (int i = 0; i < length; i++) send_byte(sent_bytes[frame][i]);
    send_byte(crc[15:8]);
    send_byte(crc[7:0]);
    #(3 * BIT_TIME);
  endtask

  // ==========================================================================
  // Replay stream
  // ==========================================================================
  // {opcode, first, last, byte} of every transfer
  logic [17:0] taken [$];

  always @(posedge clk) begin
    if (pl_valid && pl_ready) taken.push_back({pl_opcode, pl_first, pl_last, pl_data});
  end

  // A held word must not change before it is taken
  logic        held = 1'b0;
  logic [17:0] held_word;
  int          unstable = 0;

  always @(posedge clk) begin
    if (held && (!pl_valid || {pl_opcode, pl_first, pl_last, pl_data} !== held_word))
      unstable++;
    held      <= pl_valid && !pl_ready;
    held_word <= {pl_opcode, pl_first, pl_last, pl_data};
  end

  int register_strobes = 0;

  always @(posedge clk) begin
    if (reg_wr_en || reg_rd_en) register_strobes++;
  end

  task automatic drain(input int cycles);
    pl_ready = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_replay(input string what, input int frame);
    for (int i = 0; i < sent_length[frame]; i++) begin
      logic [17:0] got;
      if (taken.size() == 0) begin
        errors++;
        checks++;
        $display("FAIL %s: replay ends at byte %0d of %0d", what, i, sent_length[frame]);
        return;
      end
      got = taken.pop_front();
      check($sformatf("%s byte %0d", what, i), {14'd0, got},
            {14'd0, sent_opcode[frame], i == 0, i == sent_length[frame] - 1, sent_bytes[frame][i]});
    end
  endtask

  task automatic expect_nothing_more(input string what);
    check({what, ", no further bytes"}, 32'(taken.size()), 32'd0);
    taken.delete();
  endtask

  function automatic logic [31:0] refused();
    return cmd_errors & 32'hFF;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int tile, navigation, table_frame, flash, late, first_held, second_held, after;

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Third frame while both buffers are held
    pl_ready = 1'b0;
    send_frame(8'h03, 7, tile);
    send_frame(8'h04, 19, navigation);
    check("two held frames not refused", refused(), 32'd0);
    send_frame(8'h06, 9, table_frame);
    check("third frame refused and counted", refused(), 32'd1);
    check("opcode and length errors", (cmd_errors >> 8) & 32'hFF, 32'd0);
    check("nothing taken while held", 32'(taken.size()), 32'd0);
    drain(200);
    expect_replay("first held frame", tile);
    expect_replay("second held frame", navigation);
    expect_nothing_more("refused frame");

    // The buffers are free again
    send_frame(8'h05, 4, flash);
    repeat (50) @(posedge clk);
    expect_replay("frame after the refusal", flash);
    expect_nothing_more("frame after the refusal");
    check("no refusal with free buffers", refused(), 32'd1);

    // Buffers freed after the length byte do not save the frame
    pl_ready = 1'b0;
    send_frame(8'h03, 5, first_held);
    send_frame(8'h03, 9, second_held);
    fork
      send_frame(8'h06, 7, late);
      begin
        @(length_sent);
        #(2 * BIT_TIME);
        pl_ready = 1'b1;
      end
    join
    check("frame refused at its length byte", refused(), 32'd2);
    repeat (50) @(posedge clk);
    expect_replay("held frame freed during a refused frame", first_held);
    expect_replay("second frame freed during a refused frame", second_held);
    expect_nothing_more("frame refused at its length byte");

    // One buffer held, one free: accepted, and both replayed in order
    pl_ready = 1'b0;
    send_frame(8'h04, 19, first_held);
    send_frame(8'h05, 255, after);
    check("frame into the free buffer not refused", refused(), 32'd2);
    drain(400);
    expect_replay("frame held with one buffer free", first_held);
    expect_replay("255-byte frame into the second buffer", after);
    expect_nothing_more("two buffers");

    check("held word stable until taken", 32'(unstable), 32'd0);
    check("no register access from payload frames", 32'(register_strobes), 32'd0);

    $display("RESULT tb_cmd_payload %0d checks %0d errors", checks, errors);
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("RESULT tb_cmd_payload timeout");
    $finish;
  end

endmodule
