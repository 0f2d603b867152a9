// ----------------------------------------------------------------------------
// tb_cmd_regs.sv : command frames into the register file
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_cmd_regs;

  // ==========================================================================
  // Clock, reset, design
  // ==========================================================================
  // 90 MHz core: nine samples a bit at 10 Mb/s
  localparam real CORE_PERIOD = 100.0 / 9.0;
  localparam real BIT_TIME    = 100.0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rx_pin = 1'b1;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  logic              reg_wr_en, reg_rd_en;
  logic [15:0]       reg_addr;
  logic [31:0]       reg_wr_data, reg_rd_data;
  logic              hk_valid;
  logic              hk_ready = 1'b1;
  logic [15:0]       hk_addr;
  logic [31:0]       hk_data;
  logic [31:0]       cmd_errors;
  logic              pl_valid, pl_first, pl_last;
  logic [7:0]        pl_opcode, pl_data;

  logic [7:0]        shots_per_sum, dump_mask, win_mode;
  logic [15:0]       shot_period;
  logic [5:0]        dhb_phase;
  logic              core_reset_req, sdram_reset_req, dhb_reset_req, left_reset_req, right_reset_req;
  logic [7:0][23:0]  win_start;
  logic [7:0][20:0]  lane_delay;
  logic [7:0][21:0]  link_status;
  logic [7:0][31:0]  word_errors, bad_sums, lock_losses;

  logic [7:0][31:0] track_views;
  logic [7:0][31:0] tag_drops;
  logic [19:0]      band_half;
  logic [7:0]       band_enable;
  logic [3:0]       payload_stored = '0;
  logic [31:0]      payload_done;

  for (genvar b = 0; b < 8; b++) begin : g_beam_inputs
    assign track_views[b] = 32'h4000 + 32'(b);
    assign link_status[b] = 22'h100 + 22'(b);
    assign word_errors[b] = 32'h1000 + 32'(b);
    assign bad_sums[b]    = 32'h2000 + 32'(b);
    assign lock_losses[b] = 32'h3000 + 32'(b);
    assign tag_drops[b]   = 32'h5000_0000 + 32'(b);
  end

  cmd_rx u_cmd (
    .clk         (clk),
    .rst         (rst),
    .rx_pin      (rx_pin),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wr_data (reg_wr_data),
    .reg_rd_data (reg_rd_data),
    .payload_done (payload_done),
    .hk_valid    (hk_valid),
    .hk_ready    (hk_ready),
    .hk_addr     (hk_addr),
    .hk_data     (hk_data),
    .cmd_errors  (cmd_errors),
    .pl_valid    (pl_valid),
    .pl_ready    (1'b1),
    .pl_opcode   (pl_opcode),
    .pl_data     (pl_data),
    .pl_first    (pl_first),
    .pl_last     (pl_last)
  );

  registers u_regs (
    .clk             (clk),
    .rst             (rst),
    .wr_en           (reg_wr_en),
    .rd_en           (reg_rd_en),
    .addr            (reg_addr),
    .wr_data         (reg_wr_data),
    .rd_data         (reg_rd_data),
    .shots_per_sum   (shots_per_sum),
    .shot_period     (shot_period),
    .dump_mask       (dump_mask),
    .dhb_phase       (dhb_phase),
    .core_reset_req  (core_reset_req),
    .sdram_reset_req (sdram_reset_req),
    .dhb_reset_req   (dhb_reset_req),
    .left_reset_req  (left_reset_req),
    .right_reset_req (right_reset_req),
    .win_start       (win_start),
    .win_mode        (win_mode),
    .lane_delay      (lane_delay),
    .status          (16'hA55A),
    .ring_fill       (32'd1234),
    .ring_dropped    (32'd77),
    .shot_count      (24'hABCDEF),
    .cmd_errors      (cmd_errors),
    .link_status     (link_status),
    .word_errors     (word_errors),
    .bad_sums        (bad_sums),
    .lock_losses     (lock_losses),
    .beam_scale      (),
    .track_enable    (),
    .track_gains     (),
    .track_gates     (),
    .acq_margin      (),
    .range_offset    (),
    .kernel          (),
    .centre          (),
    .min_count       (),
    .min_separation  (),
    .bg_scale        (),
    .table_status    (32'h0100_0002),
    .terrain_status  (32'h0001_0003),
    .terrain_fault   (32'h0ABC_0123),
    .track_late      (16'd5),
    .track_status    (track_views),
    .track_estimate  (track_views),
    .track_rate      (track_views),
    .track_window    (track_views),
    .band_half       (band_half),
    .band_enable     (band_enable),
    .tag_drops       (tag_drops),
    .payload_stored  (payload_stored),
    .payload_done    (payload_done)
  );

  // Every replayed frame counts as stored the cycle after its last byte
  always @(posedge clk) begin
    payload_stored <= '0;
    if (pl_valid && pl_last)
      case (pl_opcode)
        8'h03:   payload_stored[0] <= 1'b1;
        8'h06:   payload_stored[1] <= 1'b1;
        8'h04:   payload_stored[2] <= 1'b1;
        default: payload_stored[3] <= 1'b1;
      endcase
  end

  // ==========================================================================
  // Checks, CRC-16 and line driver
  // ==========================================================================
  `include "cmd_line.svh"

  logic [7:0] frame_bytes [260];

  function automatic logic [15:0] crc16_bytes(input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) crc = (crc << 8) ^ crc_table[crc[15:8] ^ frame_bytes[i]];
    return crc;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  // payload of up to six bytes, first byte in bits 47:40
  task automatic send_frame(input logic [7:0] opcode, input int length, input logic [47:0] payload,
                            input logic corrupt);
    logic [15:0] crc;
    frame_bytes[0] = opcode;
    frame_bytes[1] = 8'(length);
    for (int i = 0; i < length; i++) frame_bytes[2 + i] = payload[47 - 8 * i -: 8];
    crc = crc16_bytes(length + 2);
    if (corrupt) crc ^= 16'h0100;
    send_byte(8'h7E);
    for (int i = 0; i < length + 2; i++) send_byte(frame_bytes[i]);
    send_byte(crc[15:8]);
    send_byte(crc[7:0]);
    #(3 * BIT_TIME);
  endtask

  // any length, payload from frame_bytes[2] on
  task automatic send_long_frame(input logic [7:0] opcode, input int length);
    logic [15:0] crc;
    frame_bytes[0] = opcode;
    frame_bytes[1] = 8'(length);
    crc = crc16_bytes(length + 2);
    send_byte(8'h7E);
    for (int i = 0; i < length + 2; i++) send_byte(frame_bytes[i]);
    send_byte(crc[15:8]);
    send_byte(crc[7:0]);
    #(3 * BIT_TIME);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    send_frame(8'h01, 6, {address, data}, 1'b0);
  endtask

  // reply queue from the housekeeping port
  logic [47:0] replies [$];

  always @(posedge clk) begin
    if (hk_valid && hk_ready) replies.push_back({hk_addr, hk_data});
  end

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    int replies_before;
    replies_before = replies.size();
    send_frame(8'h02, 2, {address, 32'd0}, 1'b0);
    repeat (20) @(posedge clk);
    if (replies.size() != replies_before + 1) begin
      errors++;
      $display("FAIL no reply for read of %h", address);
      data = 'x;
    end else begin
      logic [47:0] reply;
      reply = replies.pop_back();
      check($sformatf("reply address %h", address), {16'd0, reply[47:32]}, {16'd0, address});
      data = reply[31:0];
    end
  endtask

  // payload stream: {opcode, first, last, byte}
  logic [17:0] payload_bytes [$];

  always @(posedge clk) begin
    if (pl_valid) payload_bytes.push_back({pl_opcode, pl_first, pl_last, pl_data});
  end

  task automatic check_replay(input string what, input logic [7:0] opcode, input int length);
    check({what, " bytes"}, 32'(payload_bytes.size()), 32'(length));
    for (int i = 0; i < length && payload_bytes.size() != 0; i++) begin
      logic [17:0] got;
      got = payload_bytes.pop_front();
      check($sformatf("%s byte %0d", what, i), {14'd0, got},
            {14'd0, opcode, i == 0, i == length - 1, frame_bytes[2 + i]});
    end
    payload_bytes.delete();
  endtask

  // pulse counters
  int   sdram_pulses = 0;
  int   pulse_width_bad = 0;
  logic sdram_reset_last = 1'b0;

  always @(posedge clk) begin
    if (sdram_reset_req) sdram_pulses++;
    if (sdram_reset_req && sdram_reset_last) pulse_width_bad++;
    sdram_reset_last <= sdram_reset_req;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;

    // reference against the CRC-16/CCITT-FALSE check value of "123456789"
    #1;
    for (int i = 0; i < 9; i++) frame_bytes[i] = 8'h31 + 8'(i);
    check("reference CRC-16 check value", {16'd0, crc16_bytes(9)}, 32'h29B1);

    // a start bit in the first cycle after reset is taken
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    write_reg(16'h0008, 32'd50);
    check("SHOTS_PER_SUM write", {24'd0, shots_per_sum}, 32'd50);

    // reset values
    read_reg(16'h0000, value);  check("ID", value, 32'h414C5431);
    read_reg(16'h0004, value);  check("VERSION", value, 32'h00030000);
    read_reg(16'h000C, value);  check("SHOT_PERIOD reset", value, 32'd4500);
    read_reg(16'h0010, value);  check("DUMP_MASK reset", value, 32'd0);
    read_reg(16'h001C, value);  check("DHB_PHASE reset", value, 32'd0);
    read_reg(16'h0008, value);  check("SHOTS_PER_SUM readback", value, 32'd50);

    // clamp at 12
    write_reg(16'h0008, 32'd5);    check("clamp 5", {24'd0, shots_per_sum}, 32'd12);
    write_reg(16'h0008, 32'd11);   check("clamp 11", {24'd0, shots_per_sum}, 32'd12);
    write_reg(16'h0008, 32'd12);   check("clamp 12", {24'd0, shots_per_sum}, 32'd12);
    write_reg(16'h0008, 32'd13);   check("clamp 13", {24'd0, shots_per_sum}, 32'd13);
    write_reg(16'h0008, 32'h104);  check("clamp 0x104", {24'd0, shots_per_sum}, 32'd12);
    write_reg(16'h0008, 32'hFFFF_FF64);
    read_reg(16'h0008, value);     check("SHOTS_PER_SUM bits 7:0", value, 32'd100);

    // filter and tracker field rules
    read_reg(16'h0034, value);     check("TRACK_GAINS reset", value, 32'h00422080);
    read_reg(16'h0050, value);     check("LOCK_KERNEL reset", value, 32'h00012321);
    write_reg(16'h0034, 32'h0000_4060);
    read_reg(16'h0034, value);     check("TRACK_GAINS counts of 0 store 1", value, 32'h00114060);
    write_reg(16'h0044, 32'h0000_0FF2);
    read_reg(16'h0044, value);     check("ACQ_KERNEL sum 32 ignored", value, 32'h00000001);
    write_reg(16'h0044, 32'h0000_0000);
    read_reg(16'h0044, value);     check("ACQ_KERNEL all zero ignored", value, 32'h00000001);
    write_reg(16'h0044, 32'h0000_0F01);
    read_reg(16'h0044, value);     check("ACQ_KERNEL sum 16 stored", value, 32'h00000F01);
    write_reg(16'h0054, 32'h0010_0003);
    read_reg(16'h0054, value);     check("LOCK_SEARCH separation 0 stores 1", value, 32'h00100103);

    // read-only inputs and unmapped space
    read_reg(16'h0014, value);  check("STATUS", value, 32'h0000A55A);
    read_reg(16'h0020, value);  check("RING_FILL", value, 32'd1234);
    read_reg(16'h0024, value);  check("RING_DROPPED", value, 32'd77);
    read_reg(16'h0028, value);  check("SHOT_COUNT", value, 32'h00ABCDEF);
    read_reg(16'h0018, value);  check("RESET reads 0", value, 32'd0);
    read_reg(16'h0068, value);  check("TERRAIN_FAULT", value, 32'h0ABC0123);
    read_reg(16'h0009, value);  check("unaligned 0x0009", value, 32'hDEADBEEF);
    read_reg(16'h0280, value);  check("unmapped 0x0280", value, 32'hDEADBEEF);
    read_reg(16'h0204, value);  check("TRACK_ESTIMATE beam 0", value, 32'h00004000);
    read_reg(16'h0274, value);  check("TRACK_ESTIMATE beam 7", value, 32'h00004007);
    read_reg(16'h005C, value);  check("TABLE_STATUS", value, 32'h01000002);
    read_reg(16'h0064, value);  check("TRACK_LATE", value, 32'h00000005);
    read_reg(16'h011C, value);  check("BEAM_SCALE beam 0", value, 32'd109302);
    write_reg(16'h0000, 32'h12345678);
    read_reg(16'h0000, value);  check("ID ignores writes", value, 32'h414C5431);

    // per-beam registers
    write_reg(16'h0160, 32'hFF12_3456);
    check("WIN_START beam 3 output", {8'd0, win_start[3]}, 32'h00123456);
    read_reg(16'h0160, value);  check("WIN_START beam 3", value, 32'h00123456);
    write_reg(16'h01E4, 32'hFFFF_FFFF);
    check("WIN_MODE beam 7 output", {24'd0, win_mode}, 32'h80);
    read_reg(16'h01E4, value);  check("WIN_MODE beam 7", value, 32'd1);
    write_reg(16'h0128, 32'hFFFF_FFFF);
    check("LANE_DELAY beam 1 output", {11'd0, lane_delay[1]}, 32'h001FFFFF);
    read_reg(16'h0128, value);  check("LANE_DELAY beam 1", value, 32'h007F7F7F);
    read_reg(16'h00EC, value);  check("below beam space", value, 32'hDEADBEEF);
    read_reg(16'h01AC, value);  check("LINK_STATUS beam 5", value, 32'h105);
    read_reg(16'h01B0, value);  check("WORD_ERRORS beam 5", value, 32'h1005);
    read_reg(16'h01B4, value);  check("BAD_SUMS beam 5", value, 32'h2005);
    read_reg(16'h01B8, value);  check("LOCK_LOSSES beam 5", value, 32'h3005);
    write_reg(16'h0010, 32'h0000_01A5);
    check("DUMP_MASK", {24'd0, dump_mask}, 32'hA5);
    write_reg(16'h001C, 32'h0000_00C9);
    check("DHB_PHASE", {26'd0, dhb_phase}, 32'd9);
    write_reg(16'h001C, 32'h0000_00F9);
    check("DHB_PHASE write above 47 ignored", {26'd0, dhb_phase}, 32'd9);

    // science band registers and tag drop counts
    read_reg(16'h0088, value);  check("BAND_HALF reset", value, 32'd2830);
    read_reg(16'h008C, value);  check("BAND_ENABLE reset", value, 32'd0);
    check("BAND_ENABLE output reset", {24'd0, band_enable}, 32'd0);
    write_reg(16'h0088, 32'hFFF1_2345);
    check("BAND_HALF output", {12'd0, band_half}, 32'h00012345);
    read_reg(16'h0088, value);  check("BAND_HALF bits 19:0", value, 32'h00012345);
    write_reg(16'h008C, 32'hFFFF_FF5A);
    check("BAND_ENABLE output", {24'd0, band_enable}, 32'h5A);
    read_reg(16'h008C, value);  check("BAND_ENABLE bits 7:0", value, 32'h5A);
    for (int b = 0; b < 8; b++) begin
      read_reg(16'h0090 + 16'(4 * b), value);
      check($sformatf("TAG_DROPS%0d", b), value, 32'h5000_0000 + 32'(b));
    end
    write_reg(16'h0094, 32'h1234_5678);
    read_reg(16'h0094, value);  check("TAG_DROPS1 ignores writes", value, 32'h5000_0001);
    read_reg(16'h0092, value);  check("unaligned 0x0092", value, 32'hDEADBEEF);
    read_reg(16'h00B0, value);  check("PAYLOAD_DONE before any payload", value, 32'd0);
    read_reg(16'h00B4, value);  check("above PAYLOAD_DONE", value, 32'hDEADBEEF);

    // RESET pulses one cycle per write
    write_reg(16'h0018, 32'h0000_0002);
    check("sdram reset pulses", 32'(sdram_pulses), 32'd1);
    check("sdram reset width", 32'(pulse_width_bad), 32'd0);

    // bad CRC and unknown opcode
    write_reg(16'h000C, 32'd1000);
    send_frame(8'h01, 6, 48'h000C_0000_0007, 1'b1);
    check("bad CRC write ignored", {16'd0, shot_period}, 32'd1000);
    check("CRC errors", cmd_errors & 32'hFF, 32'd1);
    send_frame(8'h07, 2, 48'h000C_0000_0000, 1'b0);
    check("opcode errors", (cmd_errors >> 8) & 32'hFF, 32'd1);
    send_frame(8'h01, 3, 48'h000C_0000_0000, 1'b0);
    check("wrong length counted as opcode error", (cmd_errors >> 8) & 32'hFF, 32'd2);

    // flash frames of 1, 4 and 255 bytes are replayed, length 0 is refused
    payload_bytes.delete();
    frame_bytes[2] = 8'h06;
    send_long_frame(8'h05, 1);
    repeat (20) @(posedge clk);
    check_replay("flash status", 8'h05, 1);
    frame_bytes[2] = 8'h01;
    frame_bytes[3] = 8'h40;
    frame_bytes[4] = 8'h12;
    frame_bytes[5] = 8'h34;
    send_long_frame(8'h05, 4);
    repeat (20) @(posedge clk);
    check_replay("flash erase", 8'h05, 4);
    for (int i = 0; i < 255; i++) frame_bytes[2 + i] = 8'(i * 7 + 3);
    send_long_frame(8'h05, 255);
    repeat (300) @(posedge clk);
    check_replay("flash 255 bytes", 8'h05, 255);
    check("flash frames not counted as errors", cmd_errors & 32'h00FF_FFFF, 32'h0000_0201);
    send_long_frame(8'h05, 0);
    repeat (20) @(posedge clk);
    check("flash length 0 counted as opcode error", (cmd_errors >> 8) & 32'hFF, 32'd3);
    check_replay("flash length 0", 8'h05, 0);
    read_reg(16'h00B0, value);
    check("PAYLOAD_DONE counts three flash frames", value, 32'h0300_0000);

    // noise replies_before a flag, then a good frame
    send_byte(8'h55);
    send_byte(8'hAA);
    write_reg(16'h000C, 32'd2000);
    check("frame after noise", {16'd0, shot_period}, 32'd2000);

    // framing error inside a frame
    send_byte(8'h7E);
    send_byte(8'h01);
    rx_pin = 1'b0;
    #(BIT_TIME * 12);
    rx_pin = 1'b1;
    #(BIT_TIME * 4);
    check("framing error counted", cmd_errors & 32'hFF, 32'd2);

    // truncated frame times out
    send_byte(8'h7E);
    send_byte(8'h01);
    send_byte(8'h06);
    #(60_000);
    check("timeout counted", cmd_errors & 32'hFF, 32'd3);
    write_reg(16'h000C, 32'd3000);
    check("frame after timeout", {16'd0, shot_period}, 32'd3000);

    // replies held while the packetizer is busy, four deep
    hk_ready = 1'b0;
    for (int i = 0; i < 5; i++) send_frame(8'h02, 2, 48'h000C_0000_0000, 1'b0);
    repeat (20) @(posedge clk);
    check("reply lost counted", (cmd_errors >> 16) & 32'hFF, 32'd1);
    hk_ready = 1'b1;
    repeat (10) @(posedge clk);
    check("four replies delivered", 32'(replies.size()), 32'd4);
    while (replies.size() != 0) check("held reply", replies.pop_front(), {16'h000C, 32'd3000});

    // core reset clears the registers and the port is closed while held
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    check("reset restores SHOTS_PER_SUM", {24'd0, shots_per_sum}, 32'd100);
    check("reset restores BAND_HALF", {12'd0, band_half}, 32'd2830);
    check("reset clears BAND_ENABLE", {24'd0, band_enable}, 32'd0);
    check("no reply while in reset", {31'd0, hk_valid}, 32'd0);
    rst <= 1'b0;
    write_reg(16'h0010, 32'h0000_0003);
    check("write after reset", {24'd0, dump_mask}, 32'h03);

    $display("RESULT tb_cmd_regs %0d checks %0d errors", checks, errors);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("RESULT tb_cmd_regs timeout");
    $finish;
  end

endmodule
