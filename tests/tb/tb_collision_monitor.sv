// ----------------------------------------------------------------------------
// tb_collision_monitor.sv : histogram RAM port collisions and their words
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// One bit per RAM of a histogram engine, bank 1 block 3 first
`define TB_COLLISION_RAMS(ENGINE, SIGNAL) \
  {ENGINE.g_bank[1].g_block[3].SIGNAL, ENGINE.g_bank[1].g_block[2].SIGNAL, \
   ENGINE.g_bank[1].g_block[1].SIGNAL, ENGINE.g_bank[1].g_block[0].SIGNAL, \
   ENGINE.g_bank[0].g_block[3].SIGNAL, ENGINE.g_bank[0].g_block[2].SIGNAL, \
   ENGINE.g_bank[0].g_block[1].SIGNAL, ENGINE.g_bank[0].g_block[0].SIGNAL}

// One tb_collision_check per beam of a hist_side instance. TALLY is a
// 2,304-bit vector that receives the counts of the four beams.
`define TB_COLLISION_BEAMS(SIDE_PATH, LABEL, TALLY) \
  for (genvar b = 0; b < 4; b++) begin : LABEL \
    tb_collision_check #(.BEAM(b)) check ( \
      .core_clk      (SIDE_PATH.core_clk), \
      .read_enable   (`TB_COLLISION_RAMS(SIDE_PATH.g_beam[b].engine, ram.read_enable)), \
      .read_address  (`TB_COLLISION_RAMS(SIDE_PATH.g_beam[b].engine, ram.read_address)), \
      .write_enable  (`TB_COLLISION_RAMS(SIDE_PATH.g_beam[b].engine, ram.write_enable)), \
      .write_address (`TB_COLLISION_RAMS(SIDE_PATH.g_beam[b].engine, ram.write_address)), \
      .update_read   ({SIDE_PATH.g_beam[b].engine.g_bank[1].engine_read, \
                       SIDE_PATH.g_beam[b].engine.g_bank[0].engine_read}), \
      .update_write  (`TB_COLLISION_RAMS(SIDE_PATH.g_beam[b].engine, engine_write)), \
      .sweep_write   (`TB_COLLISION_RAMS(SIDE_PATH.g_beam[b].engine, sweep_write)), \
      .update_valid  (SIDE_PATH.g_beam[b].engine.update.s2_valid), \
      .update_bank   (SIDE_PATH.g_beam[b].engine.update.s2_bank), \
      .update_block  (SIDE_PATH.g_beam[b].engine.update.s2_bin[11:10]), \
      .update_ram    (SIDE_PATH.g_beam[b].engine.update.use_ram), \
      .update_select (SIDE_PATH.g_beam[b].engine.update.ram_select), \
      .record_bank   (SIDE_PATH.g_beam[b].engine.record_bank), \
      .record_block  (SIDE_PATH.g_beam[b].engine.clear_bin[11:10]), \
      .readout_push  (SIDE_PATH.readout.push && !SIDE_PATH.readout.p4_status \
                      && SIDE_PATH.readout.beam == 2'(b)), \
      .tally         (TALLY[576*b +: 576]) \
    ); \
  end

// ============================================================================
// One engine
// ============================================================================
// Every port A read of a bank RAM that meets a port B write of the same
// address on the same edge is marked. The mark follows the word through the
// RAM latch and output register, and into the engine's readout register,
// along the same selects as the RTL. A marked word that reaches the update
// increment, its parity check or a readout push is counted as used.
module tb_collision_check #(
  parameter int BEAM = 0
) (
  input  logic           core_clk,
  input  logic [7:0]     read_enable,
  input  logic [79:0]    read_address,
  input  logic [7:0]     write_enable,
  input  logic [79:0]    write_address,
  input  logic [1:0]     update_read,
  input  logic [7:0]     update_write,
  input  logic [7:0]     sweep_write,
  input  logic           update_valid,
  input  logic           update_bank,
  input  logic [1:0]     update_block,
  input  logic           update_ram,
  input  logic [7:0]     update_select,
  input  logic           record_bank,
  input  logic [1:0]     record_block,
  input  logic           readout_push,
  output logic [575:0]   tally
);

  // kind = 3 * (port A is a readout read) + port B source
  localparam int KINDS         = 6;
  localparam int MESSAGE_LIMIT = 10;

  int collisions [KINDS];
  int overridden [KINDS];
  int used       [KINDS];
  int messages = 0;

  logic [7:0] latch_mark = '0, out_mark = '0;
  logic [7:0] latch_new  = '0, out_new  = '0;
  logic [7:0][2:0] latch_kind = '0, out_kind = '0;
  logic       bin_mark = 1'b0;
  logic [2:0] bin_kind = '0;

  initial
    for (int kind = 0; kind < KINDS; kind++) begin
      collisions[kind] = 0;
      overridden[kind] = 0;
      used[kind]       = 0;
    end

  always_comb
    for (int kind = 0; kind < KINDS; kind++)
      tally[96*kind +: 96] = {32'(used[kind]), 32'(overridden[kind]), 32'(collisions[kind])};

  function automatic void report_use(input int kind, input int ram, input string where);
    used[kind]++;
    if (messages < MESSAGE_LIMIT)
      $display("FAIL collisions: beam %0d bank %0d block %0d, collided word (kind %0d) used by %s at %0t",
               BEAM, ram / 4, ram % 4, kind, where, $time);
    messages++;
  endfunction

  always @(posedge core_clk) begin
    logic       collide;
    logic [2:0] kind;

    // words shown in this cycle
    for (int ram = 0; ram < 8; ram++) begin
      if (out_mark[ram] === 1'b1) begin
        if (update_valid === 1'b1 && update_select[ram] !== 1'b0)
          report_use(out_kind[ram], ram, "an update");
        else if (out_new[ram] && update_valid === 1'b1 && update_ram === 1'b0
                 && {update_bank, update_block} === 3'(ram))
          overridden[out_kind[ram]]++;
      end
    end
    if (bin_mark && readout_push !== 1'b0)
      report_use(bin_kind, {record_bank, record_block}, "the readout");

    // reads of this edge
    for (int ram = 0; ram < 8; ram++) begin
      collide = read_enable[ram] === 1'b1 && write_enable[ram] === 1'b1
                && read_address[10*ram +: 10] === write_address[10*ram +: 10];
      kind = (update_read[ram / 4] === 1'b1) ? 3'd0 : 3'd3;
      if (update_write[ram] !== 1'b1)
        kind = kind + ((sweep_write[ram] === 1'b1) ? 3'd2 : 3'd1);
      if (collide)
        collisions[kind]++;
      if (read_enable[ram] === 1'b1) begin
        latch_mark[ram] <= collide;
        latch_kind[ram] <= kind;
      end
      latch_new[ram] <= read_enable[ram] === 1'b1;
    end

    // output register, then the engine's readout register
    out_mark <= latch_mark;
    out_new  <= latch_new;
    out_kind <= latch_kind;
    bin_mark <= out_mark[{record_bank, record_block}];
    bin_kind <= out_kind[{record_bank, record_block}];
  end

endmodule

// ============================================================================
// Both sides of altimeter_top
// ============================================================================
module tb_collision_monitor;

  int passes   = 0;
  int failures = 0;

  logic [2303:0] tally_left;
  logic [2303:0] tally_right;

  `TB_COLLISION_BEAMS(tb_top.dut.u_hist_left, g_left, tally_left)
  `TB_COLLISION_BEAMS(tb_top.dut.u_hist_right, g_right, tally_right)

  task automatic finish();
    string names [6];
    int    count [6][3];
    int    total;
    int    total_used;

    names = '{"update read, update write", "update read, readout clear", "update read, reset clear",
              "readout read, update write", "readout read, readout clear", "readout read, reset clear"};
    total      = 0;
    total_used = 0;
    for (int kind = 0; kind < 6; kind++) begin
      for (int field = 0; field < 3; field++) begin
        count[kind][field] = 0;
        for (int b = 0; b < 4; b++)
          count[kind][field] += int'(tally_left[576*b + 96*kind + 32*field +: 32])
                              + int'(tally_right[576*b + 96*kind + 32*field +: 32]);
      end
      total      += count[kind][0];
      total_used += count[kind][2];
      $display("INFO collisions: %s: %0d met, %0d overridden by forwarding, %0d discarded, %0d used",
               names[kind], count[kind][0], count[kind][1],
               count[kind][0] - count[kind][1] - count[kind][2], count[kind][2]);
    end
    if (total_used == 0) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL collisions: %0d collided RAM words reached a count, parity check or readout word",
               total_used);
    end
  endtask

endmodule
