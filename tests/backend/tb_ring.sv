// ----------------------------------------------------------------------------
// tb_ring.sv : SDRAM ring and science lanes with domain resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_ring;

  localparam int  RING_WORDS  = 49_152;
  localparam int  SPACE       = 1 << 18;
  localparam real CORE_PERIOD = 100.0 / 9.0;
  // port to lanes with an empty ring, Science Path and Command Link, 3.7
  localparam real REPLY_NS    = 800.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_clk_shift = 1'b0;
  logic dhb_clk = 1'b0;
  logic core_rst = 1'b1;
  logic sdram_rst = 1'b1;
  logic dhb_rst = 1'b1;
  logic dhb_ready_pin = 1'b1;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #5.0 sdram_clk = !sdram_clk;
  always #5.025 dhb_clk = !dhb_clk;

  // CLKOS lags CLKOP by +phase_ns=<value>, 202.5 degrees unless given
  real phase_ns = 5.625;

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    $display("sdram_clk phase %0.3f ns", phase_ns);
    #(phase_ns);
    forever #5.0 sdram_clk_shift = !sdram_clk_shift;
  end

  // ==========================================================================
  // Design and SDRAM
  // ==========================================================================
  logic        pk_valid = 1'b0;
  logic        pk_ready;
  logic [31:0] pk_data = '0;
  logic        pk_first = 1'b0;
  logic        pk_last = 1'b0;
  logic        pk_open;
  logic        refused_valid;
  logic [15:0] refused_count;
  logic [31:0] ring_fill;
  logic        sdram_ready;
  logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        tx_valid, tx_ready, tx_start, tx_last, tx_buffered, ring_closed, sent_valid;
  logic [31:0] tx_data;
  logic [11:0] sent_words;
  logic [1:0]  sci_lane;
  logic [31:0] model_errors;

  sdram_ring #(
    .RING_WORDS (RING_WORDS)
  ) u_ring (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .pk_valid        (pk_valid),
    .pk_ready        (pk_ready),
    .pk_data         (pk_data),
    .pk_first        (pk_first),
    .pk_last         (pk_last),
    .pk_open         (pk_open),
    .refused_valid   (refused_valid),
    .refused_count   (refused_count),
    .ring_fill       (ring_fill),
    .sdram_ready     (sdram_ready),
    .sdram_clk       (sdram_clk),
    .sdram_clk_shift (sdram_clk_shift),
    .sdram_rst       (sdram_rst),
    .sdram_clk_pin   (sdram_clk_pin),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .dhb_clk         (dhb_clk),
    .dhb_rst         (dhb_rst),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_start        (tx_start),
    .tx_last         (tx_last),
    .tx_buffered     (tx_buffered),
    .ring_closed     (ring_closed),
    .sent_valid      (sent_valid),
    .sent_words      (sent_words)
  );

  sci_tx u_tx (
    .clk           (dhb_clk),
    .rst           (dhb_rst),
    .dhb_ready_pin (dhb_ready_pin),
    .ring_closed   (ring_closed),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_start      (tx_start),
    .tx_last       (tx_last),
    .tx_buffered   (tx_buffered),
    .sent_valid    (sent_valid),
    .sent_words    (sent_words),
    .sci_lane      (sci_lane)
  );

  // ==========================================================================
  // Board between the pins and the SDRAM
  // ==========================================================================
  logic        device_clk;
  logic        device_cke;
  logic        device_cs_n;
  logic        device_ras_n;
  logic        device_cas_n;
  logic        device_we_n;
  logic [1:0]  device_ba;
  logic [12:0] device_a;
  logic [3:0]  device_dqm;
  wire  [31:0] device_dq;
  logic [31:0] fpga_value;
  logic [31:0] fpga_enable;

  // Each side's data driver is taken from its pad register or output stage
  for (genvar i = 0; i < 32; i++) begin : g_board
    assign fpga_value[i]  = u_ring.u_ctrl.g_dq[i].out;
    assign fpga_enable[i] = !u_ring.u_ctrl.g_dq[i].hiz;
  end

  sdram_board u_board (
    .pin_clk       (sdram_clk_pin),
    .pin_cke       (sdram_cke),
    .pin_cs_n      (sdram_cs_n),
    .pin_ras_n     (sdram_ras_n),
    .pin_cas_n     (sdram_cas_n),
    .pin_we_n      (sdram_we_n),
    .pin_ba        (sdram_ba),
    .pin_a         (sdram_a),
    .pin_dqm       (sdram_dqm),
    .pin_dq        (sdram_dq),
    .fpga_value    (fpga_value),
    .fpga_enable   (fpga_enable),
    .device_clk    (device_clk),
    .device_cke    (device_cke),
    .device_cs_n   (device_cs_n),
    .device_ras_n  (device_ras_n),
    .device_cas_n  (device_cas_n),
    .device_we_n   (device_we_n),
    .device_ba     (device_ba),
    .device_a      (device_a),
    .device_dqm    (device_dqm),
    .device_dq     (device_dq),
    .device_value  (u_sdram.drive_value),
    .device_enable (u_sdram.drive_enable)
  );

  sdram_model u_sdram (
    .clk   (device_clk),
    .cke   (device_cke),
    .cs_n  (device_cs_n),
    .ras_n (device_ras_n),
    .cas_n (device_cas_n),
    .we_n  (device_we_n),
    .ba    (device_ba),
    .a     (device_a),
    .dqm   (device_dqm),
    .dq    (device_dq),
    .error_count (model_errors)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 30) $display("%0t FAIL %s: got %0d (%h), want %0d (%h)", $realtime, what, got, got, want, want);
    end
  endtask

  `include "crc32_ref.svh"

  // ==========================================================================
  // Packet source in core
  // ==========================================================================
  logic [31:0] source_word  [SPACE];
  logic        source_first [SPACE];
  logic        source_last  [SPACE];
  int          source_head = 0;
  int          source_tail = 0;
  int          packet_start [4096];
  int          packet_length [4096];
  int          packet_dropped [4096];
  int          packets_built = 0;
  int          port_drops = 0;
  int          refused_total = 0;
  logic        in_packet = 1'b0;
  int          current = 0;

  task automatic build_packet(input int kind, input int beam, input int length);
    logic [31:0] crc;
    logic [31:0] value;
    int          index;
    index = packets_built;
    packet_start[index]   = source_tail;
    packet_length[index]  = length + 1;
    packet_dropped[index] = 0;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i <= length; i++) begin
      if (i == 0)           value = {8'hA5, 4'(kind), 4'(beam), 16'(length)};
      else if (i == 1)      value = {16'(index), 16'd0};
      else if (i == length) value = crc;
      else                  value = $urandom;
      if (i != length) crc = crc32_step(crc, value);
      source_word[source_tail % SPACE]  = value;
      source_first[source_tail % SPACE] = i == 0;
      source_last[source_tail % SPACE]  = i == length;
      source_tail++;
    end
    packets_built++;
  endtask

  // A packet that meets a closed port is dropped whole, as the packetizer does.
  // With offer_at_open set the source keeps its packet through the closed
  // port and raises pk_valid in the first cycle that pk_open is high again.
  logic offer_at_open = 1'b0;
  logic opening;
  logic open_before = 1'b0;
  int   first_cycle_offers = 0;
  int   first_cycle_ready = 0;

  assign opening = !pk_open && !u_ring.u_rst_core_sdram.reset_stage1 && !sdram_rst;

  always @(posedge core_clk) begin
    if (pk_open && !open_before && pk_valid && pk_first) begin
      first_cycle_offers++;
      if (pk_ready) first_cycle_ready++;
    end
    open_before <= pk_open;
  end

  always @(posedge core_clk) begin
    int at;
    if (core_rst) begin
      in_packet = 1'b0;
    end else begin
      if (pk_valid && pk_ready && pk_open) begin
        if (pk_first) in_packet = 1'b1;
        if (pk_last)  in_packet = 1'b0;
        source_head++;
      end
      if (!pk_open && source_head != source_tail && !offer_at_open) begin
        // skip to the end of the packet under way, or of the next one
        if (!source_first[source_head % SPACE] || !in_packet) begin
          while (source_head != source_tail && !source_last[source_head % SPACE]) source_head++;
          if (source_head != source_tail) source_head++;
          port_drops++;
          in_packet = 1'b0;
        end
      end
    end
    at = source_head % SPACE;
    pk_valid <= !core_rst && (pk_open || (offer_at_open && opening)) && source_head != source_tail;
    pk_data  <= source_word[at];
    pk_first <= source_first[at];
    pk_last  <= source_last[at];
  end

  always @(posedge core_clk) if (refused_valid) refused_total += refused_count;

  // ==========================================================================
  // Lane receiver at the DHB
  // ==========================================================================
  localparam logic [31:0] SYNC = 32'h1ACF_FC1D;

  logic [1:0]  rise_sample;
  logic [31:0] window = '0;
  int          bits_in_word = 0;
  int          receive_state = 0;
  int          words_left = 0;
  logic [31:0] words [$];
  int          good_seq [$];
  int          bad_packets = 0;
  int          cut_packets = 0;
  int          repeats = 0;
  logic [31:0] last_word1 = '1;
  logic [31:0] last_crc = '1;
  real         sync_time = 0.0;

  task automatic finish_packet();
    logic [31:0] crc;
    logic [31:0] header;
    logic [31:0] word1;
    int          index;
    logic        same;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < words.size() - 1; i++) crc = crc32_step(crc, words[i]);
    header = words[0];
    word1  = words[1];
    index  = word1[31:16];
    if (crc !== words[words.size() - 1] || index >= packets_built) begin
      bad_packets++;
      return;
    end
    // the DHB discards a packet whose sequence word and CRC repeat the last
    // packet it accepted
    if (word1 == last_word1 && crc == last_crc) begin
      repeats++;
      return;
    end
    last_word1 = word1;
    last_crc   = crc;
    same = words.size() == packet_length[index];
    for (int i = 0; i < words.size() && same; i++)
      if (words[i] !== source_word[(packet_start[index] + i) % SPACE]) same = 1'b0;
    check($sformatf("packet %0d contents", index), {31'd0, same}, 32'd1);
    good_seq.push_back(index);
  endtask

  always @(posedge dhb_clk) begin
    #2.5 rise_sample = sci_lane;
  end

  always @(negedge dhb_clk) begin
    logic [3:0] nibble;
    #2.5;
    nibble = {rise_sample[0], sci_lane[0], rise_sample[1], sci_lane[1]};
    for (int b = 3; b >= 0; b--) begin
      window = {window[30:0], nibble[b]};
      if (receive_state == 0) begin
        if (window == SYNC) begin
          sync_time     = $realtime;
          receive_state = 1;
          bits_in_word  = 0;
          words.delete();
        end
      end else begin
        bits_in_word++;
        if (bits_in_word == 32) begin
          bits_in_word = 0;
          words.push_back(window);
          if (words.size() == 1) begin
            words_left = window[15:0];
            if (window[31:24] != 8'hA5) begin
              bad_packets++;
              receive_state = 0;
            end
          end else begin
            words_left--;
            if (words_left == 0) begin
              finish_packet();
              receive_state = 0;
            end
          end
        end
      end
    end
  end

  // the DHB drops its own partial packet when it resets the link
  always @(posedge dhb_rst) begin
    if (receive_state != 0) cut_packets++;
    receive_state = 0;
    window = '0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_us(input real time_us);
    #(time_us * 1000.0);
  endtask

  task automatic wait_received(input int count, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (good_seq.size() < count && $realtime < deadline) #1000;
    if (good_seq.size() < count) begin
      errors++;
      $display("%0t FAIL only %0d of %0d packets received", $realtime, good_seq.size(), count);
    end
  endtask

  task automatic expect_sequence(input string what, input int first, input int count);
    check({what, " count"}, 32'(good_seq.size()), 32'(count));
    for (int i = 0; i < good_seq.size() && i < count; i++)
      check($sformatf("%s order %0d", what, i), 32'(good_seq[i]), 32'(first + i));
  endtask

  task automatic wait_sdram_ready();
    real deadline;
    deadline = $realtime + 400_000.0;
    while (!sdram_ready && $realtime < deadline) #1000;
    check("SDRAM ready", {31'd0, sdram_ready}, 32'd1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int first;
    int offered;

    #100;
    @(posedge sdram_clk) sdram_rst <= 1'b0;
    @(posedge core_clk) core_rst <= 1'b0;
    @(posedge dhb_clk) dhb_rst <= 1'b0;
    wait_sdram_ready();
    $display("%0t SDRAM initialized", $realtime);

    // ------------------------------------------------------------------------
    // Normal traffic, every length class
    // ------------------------------------------------------------------------
    for (int i = 0; i < 24; i++) build_packet(1 + i % 4, i % 8, i % 3 == 0 ? 4 : (i % 3 == 1 ? 8 : 300 + 37 * i));
    wait_received(24, 2000.0);
    expect_sequence("normal", 0, 24);
    check("no bad packets", 32'(bad_packets), 32'd0);
    wait_us(5.0);
    check("fill back to 0", ring_fill, 32'd0);
    good_seq.delete();

    // ------------------------------------------------------------------------
    // Reply latency, empty ring and DHB ready high: from the header at the
    // port to the end of the sync word on the lanes
    // ------------------------------------------------------------------------
    begin
      real offered;
      real longest;
      longest = 0.0;
      first = packets_built;
      for (int i = 0; i < 16; i++) begin
        wait_us(4.0 + 0.137 * i);
        @(posedge core_clk);
        offered = $realtime;
        build_packet(4, 15, 4);
        while (sync_time < offered && $realtime < offered + 20_000.0) #1;
        if (sync_time - offered > longest) longest = sync_time - offered;
      end
      wait_received(16, 100.0);
      expect_sequence("replies", first, 16);
      $display("reply latency, port to lanes: longest %0.1f ns, bound %0.1f ns", longest, REPLY_NS);
      check("reply latency within bound", {31'd0, longest <= REPLY_NS && longest > 0.0}, 32'd1);
      good_seq.delete();
    end

    // ------------------------------------------------------------------------
    // DHB ready low holds the next packet, a started one finishes
    // ------------------------------------------------------------------------
    first = packets_built;
    for (int i = 0; i < 3; i++) build_packet(2, 1, 500);
    while (receive_state == 0) #100;
    #2000;
    dhb_ready_pin = 1'b0;
    wait_us(200.0);
    check("one packet while ready low", 32'(good_seq.size()), 32'd1);
    check("nothing on the lanes while held", {31'd0, receive_state != 0}, 32'd0);
    dhb_ready_pin = 1'b1;
    wait_received(3, 1000.0);
    expect_sequence("ready", first, 3);
    good_seq.delete();

    // ------------------------------------------------------------------------
    // Fill limits, ring held by DHB ready
    // ------------------------------------------------------------------------
    dhb_ready_pin = 1'b0;
    first = packets_built;
    refused_total = 0;
    for (int i = 0; i < 50; i++) build_packet(2, 3, 1000);
    for (int i = 0; i < 5; i++) build_packet(1, 3, 8);
    build_packet(3, 3, 100);
    build_packet(4, 15, 1100);
    build_packet(4, 15, 4);
    wait_us(800.0);
    // 48 tag packets of 1001 words fit under 47 MiB scaled (48,128 words)
    check("tag and dump refusals", 32'(refused_total), 32'd4);
    check("fill at the limits", ring_fill, 32'(48 * 1001 + 5 * 9 + 5));
    dhb_ready_pin = 1'b1;
    wait_received(54, 6000.0);
    check("limit count", 32'(good_seq.size()), 32'd54);
    for (int i = 0; i < 48 && i < good_seq.size(); i++) check("limit tags", 32'(good_seq[i]), 32'(first + i));
    for (int i = 0; i < 5 && 48 + i < good_seq.size(); i++) check("limit records", 32'(good_seq[48 + i]), 32'(first + 50 + i));
    if (good_seq.size() >= 54) check("limit reply", 32'(good_seq[53]), 32'(first + 57));
    good_seq.delete();

    dhb_ready_pin = 1'b0;
    first = packets_built;
    refused_total = 0;
    for (int i = 0; i < 26; i++) build_packet(3, 4, 1000);
    wait_us(400.0);
    // 24 dumps of 1001 words fit under 24 MiB scaled (24,576 words)
    check("dump refusals", 32'(refused_total), 32'd2);
    dhb_ready_pin = 1'b1;
    wait_received(24, 3000.0);
    expect_sequence("dump limit", first, 24);
    good_seq.delete();
    check("bad packets before resets", 32'(bad_packets), 32'd0);

    // ------------------------------------------------------------------------
    // DHB reset inside a packet: that packet is sent again from its start
    // ------------------------------------------------------------------------
    first = packets_built;
    for (int i = 0; i < 4; i++) build_packet(2, 5, 1500);
    while (good_seq.size() < 1 || receive_state == 0) #100;
    wait_us(30.0);
    dhb_rst = 1'b1;
    wait_us(0.2);
    @(posedge dhb_clk) dhb_rst <= 1'b0;
    wait_received(4, 4000.0);
    check("cut packets", 32'(cut_packets), 32'd1);
    expect_sequence("dhb reset", first, 4);
    good_seq.delete();

    // ------------------------------------------------------------------------
    // DHB reset around the end of a packet, in steps of 10 ns from the load of
    // its last word: the packet is received once after the DHB discards a copy
    // that repeats its sequence word and CRC, and never lost
    // ------------------------------------------------------------------------
    repeats = 0;
    for (int step = 0; step < 16; step++) begin
      first = packets_built;
      for (int i = 0; i < 3; i++) build_packet(1, 5, 40);
      @(posedge dhb_clk iff (u_tx.load && u_tx.in_packet && u_tx.words_left == 17'd1));
      #(10.0 * step);
      dhb_rst = 1'b1;
      wait_us(0.2);
      @(posedge dhb_clk) dhb_rst <= 1'b0;
      wait_received(3, 60.0);
      expect_sequence($sformatf("dhb reset %0d ns after the last load", 10 * step), first, 3);
      good_seq.delete();
    end
    $display("dhb reset at the end of a packet: %0d copies discarded in 16 steps", repeats);

    // ------------------------------------------------------------------------
    // SDRAM reset: ring emptied, current packet padded, traffic resumes
    // ------------------------------------------------------------------------
    dhb_ready_pin = 1'b0;
    first = packets_built;
    for (int i = 0; i < 5; i++) build_packet(2, 6, 700);
    wait_us(100.0);
    dhb_ready_pin = 1'b1;
    while (receive_state == 0) #100;
    wait_us(20.0);
    bad_packets = 0;
    refused_total = 0;
    port_drops = 0;
    // two more packets wait in the core FIFO and the write buffer
    build_packet(1, 6, 8);
    build_packet(4, 15, 4);
    wait_us(0.3);
    sdram_rst = 1'b1;
    wait_us(0.2);
    check("port closed in sdram reset", {31'd0, pk_open}, 32'd0);
    check("packets lost to the sdram reset counted", 32'(refused_total), 32'(7 - good_seq.size()));
    check("no packet dropped at the port", 32'(port_drops), 32'd0);
    refused_total = 0;

    // an access in the first cycle after the reset: the packet waits on
    // pk_ready and is then refused, because the SDRAM is initializing
    offer_at_open = 1'b1;
    first_cycle_offers = 0;
    build_packet(1, 6, 8);
    @(posedge sdram_clk) sdram_rst <= 1'b0;
    while (!pk_open) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
    offer_at_open = 1'b0;
    wait_sdram_ready();
    wait_us(60.0);
    check("packet offered in the first open cycle", 32'(first_cycle_offers), 32'd1);
    check("first open cycle takes no word", 32'(first_cycle_ready), 32'd0);
    check("padded packet seen bad", 32'(bad_packets), 32'd1);
    check("lost packets not sent", 32'(good_seq.size()), 32'd0);
    check("first-cycle packet refused and counted", 32'(refused_total), 32'd1);
    check("first-cycle packet not dropped at the port", 32'(port_drops), 32'd0);
    check("fill after sdram reset", ring_fill, 32'd0);
    first = packets_built;
    for (int i = 0; i < 5; i++) build_packet(2, 6, 200);
    wait_received(5, 1000.0);
    expect_sequence("after sdram reset", first, 5);
    good_seq.delete();

    // ------------------------------------------------------------------------
    // SDRAM reset with replies held in the DHB path by DHB ready: three with
    // ready raised 0.4 us before the reset, then one with ready low until
    // 10 us after it. The held replies are lost whole and counted, nothing
    // is padded after the reset, and the later replies enter the ring and
    // reach the lanes.
    // ------------------------------------------------------------------------
    for (int held = 3; held >= 1; held -= 2) begin
      // both resets together, so each round starts from an empty ring
      sdram_rst = 1'b1;
      dhb_rst   = 1'b1;
      wait_us(0.2);
      @(posedge sdram_clk) sdram_rst <= 1'b0;
      @(posedge dhb_clk) dhb_rst <= 1'b0;
      wait_sdram_ready();
      wait_us(5.0);
      good_seq.delete();

      dhb_ready_pin = 1'b0;
      for (int i = 0; i < held; i++) build_packet(4, 15, 4);
      wait_us(20.0);
      refused_total = 0;
      if (held == 3) begin
        dhb_ready_pin = 1'b1;
        wait_us(0.4);
      end
      sdram_rst = 1'b1;
      wait_us(0.2);
      @(posedge sdram_clk) sdram_rst <= 1'b0;
      wait_us(2.0);
      bad_packets = 0;
      wait_sdram_ready();
      wait_us(8.0);
      dhb_ready_pin = 1'b1;
      first = packets_built;
      for (int i = 0; i < 4; i++) begin
        build_packet(4, 15, 4);
        wait_us(7.0);
      end
      wait_received(4, 50.0);
      expect_sequence($sformatf("replies after %0d held by ready at the sdram reset", held), first, 4);
      check($sformatf("%0d held replies lost and counted", held), 32'(refused_total), 32'(held));
      check($sformatf("no packet padded after %0d held replies", held), 32'(bad_packets), 32'd0);
      check($sformatf("fill after %0d held replies", held), ring_fill, 32'd0);
      good_seq.delete();
    end

    // ------------------------------------------------------------------------
    // Core reset inside a packet: nothing partial reaches the ring
    // ------------------------------------------------------------------------
    bad_packets = 0;
    offered = packets_built;
    build_packet(3, 2, 2000);
    wait_us(8.0);
    core_rst = 1'b1;
    source_head = source_tail;
    wait_us(0.3);
    check("port refuses words in core reset", {31'd0, pk_ready}, 32'd0);
    @(posedge core_clk) core_rst <= 1'b0;
    first = packets_built;
    for (int i = 0; i < 3; i++) build_packet(1, 2, 8);
    wait_received(3, 500.0);
    expect_sequence("after core reset", first, 3);
    check("no partial packet", 32'(bad_packets), 32'd0);
    for (int i = 0; i < good_seq.size(); i++) check("cut packet never sent", {31'd0, good_seq[i] == offered}, 32'd0);

    wait_us(20.0);
    check("SDRAM model errors", model_errors, 32'd0);
    $display("RESULT tb_ring %0d checks %0d errors", checks, errors);
    $finish;
  end

  initial begin
    #(40_000_000.0);
    $display("RESULT tb_ring timeout");
    $finish;
  end

  // a run that has plainly failed stops early
  always @(posedge core_clk) begin
    if (errors >= 20 || bad_packets >= 200) begin
      $display("RESULT tb_ring %0d checks %0d errors %0d bad packets, stopped early", checks, errors + 1, bad_packets);
      $finish;
    end
  end

endmodule
