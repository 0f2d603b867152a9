// ----------------------------------------------------------------------------
// tb_cmd_order.sv : frames taking effect in arrival order
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_cmd_order;

  // ==========================================================================
  // Clock, reset, design
  // ==========================================================================
  localparam real CORE_PERIOD  = 100.0 / 9.0;
  localparam real BIT_TIME     = 100.0;
  localparam int  STORE_CYCLES = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rx_pin = 1'b1;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  logic        reg_wr_en, reg_rd_en;
  logic [15:0] reg_addr;
  logic [31:0] reg_wr_data, reg_rd_data;
  logic        hk_valid;
  logic [15:0] hk_addr;
  logic [31:0] hk_data;
  logic [31:0] cmd_errors;
  logic        pl_valid, pl_ready, pl_first, pl_last;
  logic [7:0]  pl_opcode, pl_data;
  logic [3:0]  payload_stored;
  logic [31:0] payload_done;
  logic [15:0] shot_period;
  logic [7:0]  dump_mask;

  cmd_rx u_cmd (
    .clk          (clk),
    .rst          (rst),
    .rx_pin       (rx_pin),
    .reg_wr_en    (reg_wr_en),
    .reg_rd_en    (reg_rd_en),
    .reg_addr     (reg_addr),
    .reg_wr_data  (reg_wr_data),
    .reg_rd_data  (reg_rd_data),
    .payload_done (payload_done),
    .hk_valid     (hk_valid),
    .hk_ready     (1'b1),
    .hk_addr      (hk_addr),
    .hk_data      (hk_data),
    .cmd_errors   (cmd_errors),
    .pl_valid     (pl_valid),
    .pl_ready     (pl_ready),
    .pl_opcode    (pl_opcode),
    .pl_data      (pl_data),
    .pl_first     (pl_first),
    .pl_last      (pl_last)
  );

  registers u_regs (
    .clk             (clk),
    .rst             (rst),
    .wr_en           (reg_wr_en),
    .rd_en           (reg_rd_en),
    .addr            (reg_addr),
    .wr_data         (reg_wr_data),
    .rd_data         (reg_rd_data),
    .shots_per_sum   (),
    .shot_period     (shot_period),
    .dump_mask       (dump_mask),
    .dhb_phase       (),
    .core_reset_req  (),
    .sdram_reset_req (),
    .dhb_reset_req   (),
    .left_reset_req  (),
    .right_reset_req (),
    .win_start       (),
    .win_mode        (),
    .lane_delay      (),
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
    .hk_period       (),
    .i2c_control     (),
    .i2c_slots_01    (),
    .i2c_slots_23    (),
    .band_half       (),
    .band_enable     (),
    .status          (16'd0),
    .ring_fill       (32'd0),
    .ring_dropped    (32'd0),
    .shot_count      (24'd0),
    .cmd_errors      (cmd_errors),
    .link_status     ('0),
    .word_errors     ('0),
    .bad_sums        ('0),
    .lock_losses     ('0),
    .table_status    (32'd0),
    .terrain_status  (32'd0),
    .terrain_fault   (32'd0),
    .track_late      (16'd0),
    .track_status    ('0),
    .track_estimate  ('0),
    .track_rate      ('0),
    .track_window    ('0),
    .i2c_errors      (32'd0),
    .i2c_status      (32'd0),
    .flash_status    (32'd0),
    .tag_drops       ('0),
    .payload_stored  (payload_stored),
    .payload_done    (payload_done)
  );

  // ==========================================================================
  // Checks, CRC-16 and line driver
  // ==========================================================================
  `include "cmd_line.svh"

  // ==========================================================================
  // Stand-in units
  // ==========================================================================
  // Kind 0 tile, 1 table, 2 navigation, 3 flash, as in PAYLOAD_DONE. The
  // terrain takes tiles and navigation. Each unit stores a frame
  // STORE_CYCLES after it takes the last byte and raises its strobe the
  // cycle after the store.
  logic [2:0] stall = '0;
  logic [1:0] unit_of;
  logic [1:0] kind_of;

  always_comb begin
    case (pl_opcode)
      8'h06:   begin unit_of = 2'd1; kind_of = 2'd1; end
      8'h05:   begin unit_of = 2'd2; kind_of = 2'd3; end
      8'h04:   begin unit_of = 2'd0; kind_of = 2'd2; end
      default: begin unit_of = 2'd0; kind_of = 2'd0; end
    endcase
  end

  assign pl_ready = !rst && !stall[unit_of];

  logic [STORE_CYCLES:1][3:0] store_line = '0;
  int                         stores_done = 0;
  int                         kind_done [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    store_line[1] <= '0;
    if (pl_valid && pl_ready && pl_last) store_line[1][kind_of] <= 1'b1;
    for (int s = 2; s <= STORE_CYCLES; s++) store_line[s] <= store_line[s - 1];
    payload_stored <= rst ? 4'd0 : store_line[STORE_CYCLES];
    for (int k = 0; k < 4; k++)
      if (!rst && store_line[STORE_CYCLES][k]) begin
        stores_done++;
        kind_done[k]++;
      end
  end

  initial payload_stored = '0;

  // ==========================================================================
  // Arrival bookkeeping
  // ==========================================================================
  // Every frame sent is numbered. A register frame notes the payload frames
  // sent before it, a payload frame the register frames sent before it.
  int payloads_sent  = 0;
  int registers_sent = 0;
  int payloads_before  [$];
  int registers_before [$];
  int accesses = 0;
  int frames_started = 0;
  int order_errors = 0;

  // Order: every register access follows the store of every payload frame
  // sent before it, and no payload frame leaves the receiver before the
  // accesses of the register frames sent ahead of it.
  always @(posedge clk) begin
    if (reg_wr_en || reg_rd_en) begin
      if (payloads_before.size() == 0) begin
        order_errors++;
        $display("FAIL access %0d with no register frame sent", accesses);
      end else begin
        int need;
        need = payloads_before.pop_front();
        if (stores_done < need) begin
          order_errors++;
          $display("FAIL access %0d made with %0d of %0d earlier payload frames stored at %0t",
                   accesses, stores_done, need, $time);
        end
      end
      accesses++;
    end
    if (pl_valid && pl_ready && pl_first) begin
      if (registers_before.size() == 0) begin
        order_errors++;
        $display("FAIL payload frame %0d started with no payload frame sent", frames_started);
      end else begin
        int need;
        need = registers_before.pop_front();
        if (accesses < need) begin
          order_errors++;
          $display("FAIL payload frame %0d started after %0d of %0d earlier register accesses at %0t",
                   frames_started, accesses, need, $time);
        end
      end
      frames_started++;
    end
  end

  // PAYLOAD_DONE steps exactly 2 cycles after each strobe
  logic [31:0] strobe_count = '0;
  logic [31:0] strobe_delayed = '0;
  int          count_errors = 0;

  always @(posedge clk) begin
    if (rst) begin
      strobe_count   <= '0;
      strobe_delayed <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (payload_stored[k]) strobe_count[8 * k +: 8] <= strobe_count[8 * k +: 8] + 8'd1;
      strobe_delayed <= strobe_count;
      if (payload_done !== strobe_delayed) begin
        count_errors++;
        if (count_errors <= 5)
          $display("FAIL PAYLOAD_DONE %h, strobes seen 2 cycles before %h at %0t",
                   payload_done, strobe_delayed, $time);
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  logic [7:0] frame_bytes [260];

  task automatic send_raw(input int length);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < length + 2; i++) crc = (crc << 8) ^ crc_table[crc[15:8] ^ frame_bytes[i]];
    send_byte(8'h7E);
    for (int i = 0; i < length + 2; i++) send_byte(frame_bytes[i]);
    send_byte(crc[15:8]);
    send_byte(crc[7:0]);
    #(3 * BIT_TIME);
  endtask

  task automatic send_payload(input logic [7:0] opcode, input int length);
    frame_bytes[0] = opcode;
    frame_bytes[1] = 8'(length);
    for (int i = 0; i < length; i++) frame_bytes[2 + i] = 8'(i * 5 + payloads_sent);
    registers_before.push_back(registers_sent);
    payloads_sent++;
    send_raw(length);
  endtask

  task automatic send_register(input logic [7:0] opcode, input logic [15:0] address,
                               input logic [31:0] data, input logic refused);
    frame_bytes[0] = opcode;
    frame_bytes[1] = opcode == 8'h01 ? 8'd6 : 8'd2;
    {frame_bytes[2], frame_bytes[3]} = address;
    {frame_bytes[4], frame_bytes[5], frame_bytes[6], frame_bytes[7]} = data;
    if (!refused) begin
      payloads_before.push_back(payloads_sent);
      registers_sent++;
    end
    send_raw(opcode == 8'h01 ? 6 : 2);
  endtask

  logic [47:0] replies [$];

  always @(posedge clk) begin
    if (hk_valid) replies.push_back({hk_addr, hk_data});
  end

  task automatic expect_reply(input string what, input logic [31:0] value);
    if (replies.size() == 0) begin
      checks++;
      errors++;
      $display("FAIL %s: no reply", what);
    end else begin
      check(what, replies.pop_front(), {16'h00B0, value});
    end
  endtask

  function automatic logic [31:0] counts();
    return {8'(kind_done[3]), 8'(kind_done[2]), 8'(kind_done[1]), 8'(kind_done[0])};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // No payload ahead: the write lands at the end of its frame
    send_register(8'h01, 16'h000C, 32'd1000, 1'b0);
    check("write with nothing held", {16'd0, shot_period}, 32'd1000);

    // Write and read behind a flash frame that its unit has not taken
    stall[2] = 1'b1;
    send_payload(8'h05, 40);
    send_register(8'h01, 16'h000C, 32'd1111, 1'b0);
    send_register(8'h02, 16'h00B0, 32'd0, 1'b0);
    repeat (200) @(posedge clk);
    check("write held behind the flash frame", {16'd0, shot_period}, 32'd1000);
    check("read held behind the flash frame", 32'(replies.size()), 32'd0);
    stall[2] = 1'b0;
    repeat (100) @(posedge clk);
    check("write made once the flash frame is stored", {16'd0, shot_period}, 32'd1111);
    expect_reply("PAYLOAD_DONE behind the flash frame", 32'h0100_0000);

    // Table and navigation frames fill both buffers
    stall[1] = 1'b1;
    send_payload(8'h06, 9);
    send_payload(8'h04, 19);
    send_register(8'h01, 16'h0010, 32'h0000_005A, 1'b0);
    send_register(8'h02, 16'h00B0, 32'd0, 1'b0);
    repeat (300) @(posedge clk);
    check("write held behind the table frame", {24'd0, dump_mask}, 32'd0);
    stall[1] = 1'b0;
    repeat (300) @(posedge clk);
    check("write made behind two frames", {24'd0, dump_mask}, 32'h5A);
    expect_reply("PAYLOAD_DONE behind table and navigation", 32'h0101_0100);

    // A payload frame behind a held write waits for that write
    stall[2] = 1'b1;
    send_payload(8'h05, 12);
    send_register(8'h01, 16'h000C, 32'd2222, 1'b0);
    send_payload(8'h06, 5);
    repeat (200) @(posedge clk);
    check("table frame behind a held write not stored", counts(), 32'h0101_0100);
    stall[2] = 1'b0;
    repeat (300) @(posedge clk);
    check("write behind the second flash frame", {16'd0, shot_period}, 32'd2222);
    check("table frame stored after the write", counts(), 32'h0201_0200);

    // Four register frames held, the fifth refused and counted
    stall[2] = 1'b1;
    send_payload(8'h05, 3);
    for (int i = 0; i < 4; i++) send_register(8'h02, 16'h00B0, 32'd0, 1'b0);
    send_register(8'h02, 16'h00B0, 32'd0, 1'b1);
    check("fifth held register frame refused", cmd_errors & 32'hFF, 32'd1);
    stall[2] = 1'b0;
    repeat (300) @(posedge clk);
    for (int i = 0; i < 4; i++) expect_reply($sformatf("held read %0d", i), 32'h0301_0200);
    check("no reply for the refused frame", 32'(replies.size()), 32'd0);

    // A tile frame accepted into the free buffer behind a held write
    stall[2] = 1'b1;
    send_payload(8'h05, 20);
    send_register(8'h01, 16'h0010, 32'h0000_00A5, 1'b0);
    send_payload(8'h03, 5);
    check("tile frame behind a held write accepted", cmd_errors & 32'hFF, 32'd1);
    check("write still held", {24'd0, dump_mask}, 32'h5A);
    stall[2] = 1'b0;
    repeat (400) @(posedge clk);
    send_register(8'h02, 16'h00B0, 32'd0, 1'b0);
    repeat (50) @(posedge clk);
    expect_reply("PAYLOAD_DONE after the buffers drain", 32'h0401_0201);
    check("write between the frames", {24'd0, dump_mask}, 32'hA5);

    check("frames sent and accesses", 32'(accesses), 32'(registers_sent));
    check("payload frames started", 32'(frames_started), 32'(payloads_sent));
    check("order errors", 32'(order_errors), 32'd0);
    check("PAYLOAD_DONE count timing errors", 32'(count_errors), 32'd0);

    $display("RESULT tb_cmd_order %0d checks %0d errors", checks, errors);
    $finish;
  end

  initial begin
    #(10_000_000);
    $display("RESULT tb_cmd_order timeout");
    $finish;
  end

endmodule
