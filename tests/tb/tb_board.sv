// ----------------------------------------------------------------------------
// tb_board.sv : boot flash, monitor sensors and housekeeping checks
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

`ifndef TB_NO_HIERARCHY
`ifdef STUB_TOP
`define TB_NO_HIERARCHY
`elsif GATE_LEVEL
`define TB_NO_HIERARCHY
`endif
`endif

module tb_board #(
  parameter real PAGE_TIME_NS     = 20000.0,
  parameter real SECTOR_TIME_NS   = 400000.0,
  parameter real STATUS_TIME_NS   = 50000.0,
  parameter real I2C_RISE_NS      = 300.0,
  parameter int  RELOAD_REMAINING = 9000
) (
  input  logic       flash_cs_n,
  inout  wire  [3:0] flash_io,
  inout  wire        programn,
  inout  wire        i2c_scl,
  inout  wire        i2c_sda
);

  import tb_pkg::*;

  localparam int  MESSAGE_LIMIT   = 400;
  localparam real CORE_NS         = 1000.0 / 90.0;
  localparam real EDGE_US         = 3.0;
  localparam real LOCK_MARGIN_US  = 2.0;
  localparam int  UPDATE_BASE     = 24'h400000;
  localparam int  ST_RELOAD_WAIT  = 8;

  int passes   = 0;
  int failures = 0;
  int messages = 0;

  function automatic void check(bit ok, string text);
    if (ok) begin
      passes++;
    end else begin
      failures++;
      if (messages < MESSAGE_LIMIT)
        $display("FAIL board: %s", text);
      else if (messages == MESSAGE_LIMIT)
        $display("FAIL board: further messages suppressed");
      messages++;
    end
  endfunction

  // ==========================================================================
  // Design taps
  // ==========================================================================
  // MCLK has no port, so the flash clock is taken from the USRMCLK model, as
  // the silicon routes it. The device's own line drives give the rise time.
  logic mclk;
  logic core_clk;
  logic core_rst;
  logic scl_drive;
  logic sda_drive;

`ifdef GATE_LEVEL
  assign mclk      = tb_top.dut.\u_flash.u_flash_clock .mclk;
  assign core_clk  = tb_top.dut.\u_clocks.core_clk ;
  assign core_rst  = tb_top.dut.\u_clocks.core_rst ;
  assign scl_drive = tb_top.dut.i2c_scl_low;
  assign sda_drive = tb_top.dut.i2c_sda_low;
`elsif STUB_TOP
  assign mclk      = 1'b0;
  assign core_clk  = 1'b0;
  assign core_rst  = 1'b1;
  assign scl_drive = 1'b0;
  assign sda_drive = 1'b0;
`else
  assign mclk      = tb_top.dut.u_flash.u_flash_clock.mclk;
  assign core_clk  = tb_top.dut.u_clocks.core_clk;
  assign core_rst  = tb_top.dut.u_clocks.core_rst;
  assign scl_drive = tb_top.dut.i2c_scl_low;
  assign sda_drive = tb_top.dut.i2c_sda_low;
`endif

  // ==========================================================================
  // Flash
  // ==========================================================================
  logic miso;
  logic miso_enable;
  int   flash_errors;
  int   flash_ignored;
  int   flash_protected;
  int   flash_programs;
  int   flash_erases;

  // +board_miso_open leaves IO1 to its pull-up, for the checks' own tests
  bit miso_open = 1'b0;

  initial miso_open = $test$plusargs("board_miso_open");

  assign flash_io[1] = (miso_enable && !miso_open) ? miso : 1'bz;
  pullup (flash_io[1]);
  pullup (programn);

  spi_flash_model #(
    .PAGE_TIME_NS   (PAGE_TIME_NS),
    .SECTOR_TIME_NS (SECTOR_TIME_NS),
    .STATUS_TIME_NS (STATUS_TIME_NS)
  ) u_flash (
    .sclk            (mclk),
    .cs_n            (flash_cs_n),
    .si              (flash_io[0]),
    .so              (miso),
    .so_oe           (miso_enable),
    .wp_n            (flash_io[2]),
    .hold_n          (flash_io[3]),
    .error_count     (flash_errors),
    .ignored_count   (flash_ignored),
    .protected_count (flash_protected),
    .program_count   (flash_programs),
    .erase_count     (flash_erases)
  );

  // ==========================================================================
  // Monitor bus
  // ==========================================================================
  wire [1:0] sensor_scl_low;
  wire [1:0] sensor_sda_low;
  logic      scl_hold = 1'b0;
  logic      sda_hold = 1'b0;
  logic      scl_request;
  logic      sda_request;
  int        scl_releases = 0;
  int        sda_releases = 0;

  i2c_sensor_model #(.ADDRESS(7'h48)) u_temperature (
    .scl (i2c_scl), .sda (i2c_sda), .scl_low (sensor_scl_low[0]), .sda_low (sensor_sda_low[0]));

  i2c_sensor_model #(.ADDRESS(7'h40)) u_monitor (
    .scl (i2c_scl), .sda (i2c_sda), .scl_low (sensor_scl_low[1]), .sda_low (sensor_sda_low[1]));

  pullup (i2c_scl);
  pullup (i2c_sda);
  assign i2c_scl = scl_hold ? 1'b0 : 1'bz;
  assign i2c_sda = sda_hold ? 1'b0 : 1'bz;

  // The pull-ups take I2C_RISE_NS to lift a released line, so the board
  // holds each line low that long after its last driver lets go.
  assign scl_request = scl_drive === 1'b1 || |sensor_scl_low;
  assign sda_request = sda_drive === 1'b1 || |sensor_sda_low;

  always @(scl_request)
    if (scl_request) begin
      scl_releases++;
      scl_hold = 1'b1;
    end else
      fork
        automatic int mine = ++scl_releases;
        begin
          #(I2C_RISE_NS);
          if (mine == scl_releases) scl_hold = 1'b0;
        end
      join_none

  always @(sda_request)
    if (sda_request) begin
      sda_releases++;
      sda_hold = 1'b1;
    end else
      fork
        automatic int mine = ++sda_releases;
        begin
          #(I2C_RISE_NS);
          if (mine == sda_releases) sda_hold = 1'b0;
        end
      join_none

  // ==========================================================================
  // board.txt
  // ==========================================================================
  localparam bit [15:0] TEMPERATURE = 16'h0C80;
  localparam bit [15:0] SUPPLY      = 16'h2580;
  localparam bit [15:0] SHUNT       = 16'hFE0C;

  bit [7:0]  flash_status_init = 8'h34;
  int        golden_bytes = 0;
  bit [31:0] golden_crc = '0;
  bit [6:0]  flipped = '0;
  bit [24:0] expect_flip = '0;
  int        hk_period = 0;
  bit [31:0] i2c_control = 32'h7;
  int        first_shot = 0;
  real       train_us = 0.0;
  real       shot_us = 1.0;
  real       link_end_us = 0.0;
  bit        sensor_nack [2];
  bit        open_link = 1'b0;
  bit        open_ring = 1'b0;
  bit        open_dhb = 1'b0;
  bit        open_tables = 1'b0;
  real       core_reset_us [$];
  int        error_beam [$];
  real       error_us   [$];
  bit        sum_either [$];
  int        sum_beam   [$];
  real       sum_close  [$];
  real       reply_at    [$];
  int        reply_count [$];
  bit [31:0] reply_value [$];
  bit [31:0] reply_mask  [$];
  int        reply_first [$];
  bit        programn_pulse = 1'b0;
  real       pulse_min_ns = 0.0;
  int        reload_delay = 0;
  int        fill_slack = 0;
  int        expected_erases = 0;
  int        expected_programs = 0;
  int        image_seed = 0;
  int        image_bytes = 0;
  bit        loaded = 1'b0;

  task automatic load(input string case_dir);
    string path;
    string line;
    string fields[$];
    int    fd;
    int    line_number;
    int    n;
    bit    ok;
    bit    seen_programn;
    path = {case_dir, "/board.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    seen_programn = 1'b0;
    sensor_nack[0] = 1'b0;
    sensor_nack[1] = 1'b0;
    while ($fgets(line, fd) > 0) begin
      bit [31:0] value;
      int        number;
      real       time_us;
      line_number++;
      n = split(chomp(line), fields);
      if (n == 0)
        continue;
      ok = 1'b0;
      case (fields[0])
        "flash_status": ok = n == 2 && parse_hex(fields[1], 2, value);
        "golden":       ok = n == 3 && parse_decimal(fields[1], golden_bytes) && parse_hex(fields[2], 8, golden_crc);
        "hk_period":    ok = n == 2 && parse_decimal(fields[1], hk_period);
        "i2c_control":  ok = n == 2 && parse_hex(fields[1], 8, i2c_control);
        "link":         ok = n == 5 && parse_decimal(fields[1], first_shot) && parse_real(fields[2], train_us)
                             && parse_real(fields[3], shot_us) && shot_us > 0.0
                             && parse_real(fields[4], link_end_us);
        "sensor": begin
          ok = n == 3 && parse_hex(fields[1], 2, value) && (value == 32'h48 || value == 32'h40)
               && (fields[2] == "nack" || fields[2] == "answer");
          if (ok) sensor_nack[value == 32'h40] = fields[2] == "nack";
        end
        "open": begin
          ok = n == 2 && (fields[1] == "link" || fields[1] == "ring" || fields[1] == "dhb"
                          || fields[1] == "tables");
          if (ok) begin
            open_link   |= fields[1] == "link";
            open_ring   |= fields[1] == "ring";
            open_dhb    |= fields[1] == "dhb";
            open_tables |= fields[1] == "tables";
          end
        end
        "word_error": begin
          ok = n == 3 && parse_decimal(fields[1], number) && number < 8 && parse_real(fields[2], time_us);
          if (ok) begin
            error_beam.push_back(number);
            error_us.push_back(time_us);
          end
        end
        "core_reset": begin
          ok = n == 2 && parse_real(fields[1], time_us);
          if (ok) core_reset_us.push_back(time_us);
        end
        "sum": begin
          ok = n == 4 && (fields[1] == "bad" || fields[1] == "either") && parse_decimal(fields[2], number)
               && number < 8 && parse_real(fields[3], time_us);
          if (ok) begin
            sum_either.push_back(fields[1] == "either");
            sum_beam.push_back(number);
            sum_close.push_back(time_us);
          end
        end
        "reply": begin
          ok = n >= 3 && parse_real(fields[1], time_us) && parse_decimal(fields[2], number)
               && number >= 3 && n == 3 + 2 * number;
          if (ok) begin
            reply_at.push_back(time_us);
            reply_count.push_back(number);
            reply_first.push_back(reply_value.size());
            for (int i = 0; i < number && ok; i++) begin
              bit [31:0] mask;
              ok = parse_hex(fields[3 + 2 * i], 8, value) && parse_hex(fields[4 + 2 * i], 8, mask);
              reply_value.push_back(value);
              reply_mask.push_back(mask);
            end
          end
        end
        "programn": begin
          ok = (n == 2 && fields[1] == "never") || (n == 3 && fields[1] == "pulse"
                                                   && parse_real(fields[2], pulse_min_ns));
          programn_pulse = fields[1] == "pulse";
          seen_programn = ok;
        end
        "reload":     ok = n == 2 && parse_decimal(fields[1], reload_delay);
        "fill_slack": ok = n == 2 && parse_decimal(fields[1], fill_slack);
        "writes": ok = n == 3 && parse_decimal(fields[1], expected_erases)
                       && parse_decimal(fields[2], expected_programs);
        "image":  ok = n == 3 && parse_decimal(fields[1], image_seed) && parse_decimal(fields[2], image_bytes);
        default:  ok = 1'b0;
      endcase
      if (ok && fields[0] == "flash_status")
        flash_status_init = value[7:0];
      if (!ok) begin
        check(0, $sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    check(seen_programn, $sformatf("%s names the PROGRAMN outcome", path));
    loaded = 1'b1;
  endtask

  function automatic bit [7:0] golden_byte(int address);
    return 8'((address * 13 + 8'h3C) & 8'hFF);
  endfunction

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    for (int i = 7; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[i]) ? 32'h04C11DB7 : 32'h0);
    return crc;
  endfunction

  function automatic bit [7:0] image_byte(int seed, int offset);
    return 8'((offset * 7 + seed * 29 + (offset >> 8)) & 8'hFF);
  endfunction

  // Models set up once the case is read: golden contents, the status
  // register as the board was programmed, sensor registers and answers
  initial begin
    #1;
    if (loaded) begin
      for (int i = 0; i < golden_bytes; i++)
        u_flash.memory[i] = golden_byte(i);
      {u_flash.srp, u_flash.sec, u_flash.tb, u_flash.bp} = flash_status_init[7:2];
      u_temperature.set_register(8'h00, TEMPERATURE);
      u_monitor.set_register(8'h02, SUPPLY);
      u_monitor.set_register(8'h01, SHUNT);
      // +board_sensor_flip=<address> makes a sensor do the opposite of what
      // the case expects, for the checks' own tests
      if ($value$plusargs("board_sensor_flip=%h", flipped))
        $display("INFO board: sensor %02h answers against the case", flipped);
      // +board_expect_flip=<word>,... inverts bit 0 of the expected value
      // of those report words, word 24 standing for the report count
      begin
        string list;
        int    word;
        word = 0;
        if ($value$plusargs("board_expect_flip=%s", list)) begin
          for (int i = 0; i <= list.len(); i++)
            if (i == list.len() || list[i] == ",") begin
              expect_flip[word] = 1'b1;
              word = 0;
            end else
              word = word * 10 + (list[i] - "0");
          $display("INFO board: expected report words flipped %07h", expect_flip);
        end
      end
      u_temperature.answer = sensor_nack[0] ^ (flipped != 7'h48);
      u_monitor.answer     = sensor_nack[1] ^ (flipped != 7'h40);
      u_temperature.fast   = i2c_control[8];
      u_monitor.fast       = i2c_control[8];
    end
  end

  // ==========================================================================
  // Core resets and reload
  // ==========================================================================
  real release_ns [$];

  // The I2C master's line drives hold their start values until the core
  // clock runs in reset, so the sensors' counts are judged from 1 us after
  // the first release. No read starts its bus free time before then.
  int temperature_before = 0;
  int monitor_before     = 0;

  always @(negedge core_rst)
    if (tb_top.board_reset_n === 1'b1) begin
      release_ns.push_back($realtime);
      if (release_ns.size() == 1)
        fork
          begin
            #1000;
            temperature_before = u_temperature.timing_errors;
            monitor_before     = u_monitor.timing_errors;
          end
        join_none
    end

  function automatic real link_start_ns();
    return tb_top.u_front_left.link_start_ns;
  endfunction

  // RELOAD_DELAY is 11.7 ms, far longer than a case, so once the unit has
  // loaded it the remaining count is cut to RELOAD_REMAINING cycles.
  int  reload_loads = 0;
  bit  reload_seen  = 1'b0;

`ifndef TB_NO_HIERARCHY
  always @(negedge core_clk) begin
    if (core_rst === 1'b0 && int'(tb_top.dut.u_flash.state) == ST_RELOAD_WAIT) begin
      if (!reload_seen) begin
        reload_seen = 1'b1;
        reload_loads++;
        check(int'(tb_top.dut.u_flash.timer) == reload_delay,
              $sformatf("reload wait loaded with %0d cycles, RELOAD_DELAY %0d",
                        int'(tb_top.dut.u_flash.timer), reload_delay));
        tb_top.dut.u_flash.timer = RELOAD_REMAINING;
      end
    end else begin
      reload_seen = 1'b0;
    end
  end
`endif

  real programn_fall [$];
  real programn_rise [$];

  // Replies as the flash unit hands them to the packetizer
  real       check_taken_ns  = -1.0;
  real       reload_taken_ns = -1.0;
  bit        reply_start     = 1'b1;
  bit [31:0] reply_word0;

`ifndef TB_NO_HIERARCHY
  always @(posedge core_clk)
    if (core_rst) begin
      reply_start = 1'b1;
    end else if (tb_top.dut.u_flash.fr_valid && tb_top.dut.u_flash.fr_ready) begin
      if (reply_start)
        reply_word0 = tb_top.dut.u_flash.fr_data;
      reply_start = tb_top.dut.u_flash.fr_last;
      if (tb_top.dut.u_flash.fr_last && reply_word0 == 32'h0001_0400)
        check_taken_ns = $realtime;
      if (tb_top.dut.u_flash.fr_last && reply_word0 == 32'h0001_0500)
        reload_taken_ns = $realtime;
    end
`endif

  always @(programn)
    if ($realtime > 0.0) begin
      if (programn !== 1'b1)
        programn_fall.push_back($realtime);
      else if (programn_fall.size() > programn_rise.size())
        programn_rise.push_back($realtime);
    end

  // ==========================================================================
  // Packets from the receiver
  // ==========================================================================
  real       packet_end_ns [$];
  int        packet_words  [$];
  int        replies_taken = 0;
  real       reload_reply_ns = -1.0;
  real       check_reply_ns  = -1.0;

  function automatic void packet_seen(int words);
    packet_end_ns.push_back($realtime);
    packet_words.push_back(words);
  endfunction

  function automatic void take_flash_reply(bit [31:0] packet[$]);
    int index;
    int words;
    bit same;
    words = packet.size() - 3;
    if (replies_taken >= reply_at.size()) begin
      check(0, $sformatf("flash reply %08h with none expected", packet[2]));
      return;
    end
    index = replies_taken++;
    same = packet[0][19:16] == 4'hF && words == reply_count[index];
    for (int i = 0; i < words && same; i++)
      same = ((packet[2 + i] ^ reply_value[reply_first[index] + i]) & reply_mask[reply_first[index] + i]) == 0;
    check(same, $sformatf("flash reply %0d to the frame ending at %0.1f us: %0d words, word 0 %08h, expected %0d words, word 0 %08h",
                          index, reply_at[index], words, packet[2], reply_count[index],
                          reply_value[reply_first[index]]));
    if (!same)
      for (int i = 0; i < words; i++)
        $display("INFO board: reply %0d word %0d %08h expected %08h mask %08h", index, i, packet[2 + i],
                 i < reply_count[index] ? reply_value[reply_first[index] + i] : 32'h0,
                 i < reply_count[index] ? reply_mask[reply_first[index] + i] : 32'h0);
    check($realtime > link_start_ns() + reply_at[index] * 1000.0,
          $sformatf("flash reply %0d after its frame", index));
    if (packet[2][15:0] == 16'h0500)
      reload_reply_ns = $realtime;
    if (packet[2][15:0] == 16'h0400 && reload_reply_ns < 0.0)
      check_reply_ns = $realtime;
  endfunction

  // ==========================================================================
  // Periodic report
  // ==========================================================================
  int        reports = 0;
  int        report_epoch [$];
  int        report_index [$];
  real       report_sample_ns [$];
  bit [31:0] report_fill [$];
  int        epoch_reports [$];

  function automatic void field(bit ok, int report, string name, bit [31:0] value, bit [31:0] expected);
    check(ok, $sformatf("report %0d %s is %08h, expected %08h", report, name, value, expected));
  endfunction

  // Words of the beam that failed their check since the epoch began. A word
  // within EDGE_US of the reset or the sample leaves the count open.
  function automatic void word_errors_at(int beam, real from_us, real at_us, output bit [15:0] count,
                                         output bit [15:0] mask);
    count = '0;
    mask  = '1;
    foreach (error_beam[i])
      if (error_beam[i] == beam) begin
        if ((error_us[i] > from_us - EDGE_US && error_us[i] < from_us + EDGE_US)
            || (error_us[i] > at_us - EDGE_US && error_us[i] < at_us + EDGE_US))
          mask = '0;
        else if (error_us[i] > from_us && error_us[i] < at_us)
          count++;
      end
    count &= mask;
  endfunction

  // Sums of the beam closed with Good clear since the epoch began, counted
  // when they close, given as the least and the most the count can be
  function automatic void bad_sum_bounds(int beam, real from_us, real at_us, output int low, output int high);
    low = 0;
    high = 0;
    foreach (sum_beam[i])
      if (sum_beam[i] == beam && sum_close[i] > from_us) begin
        if (!sum_either[i] && sum_close[i] < at_us - EDGE_US)
          low++;
        if (sum_close[i] < at_us + EDGE_US)
          high++;
      end
    // After the last link word the counter coasts and may close sums bad
    if (at_us > link_end_us + EDGE_US)
      high = 32'h7FFFFFFF;
  endfunction

  function automatic void take_report(bit [31:0] packet[$]);
    bit [31:0] w [24];
    int        epoch;
    int        index;
    real       sample_ns;
    real       at_us;
    real       from_us;
    bit [31:0] expected;
    bit [31:0] mask;
    int        k;
    reports++;
    if (packet.size() != 27)
      return;
    for (int i = 0; i < 24; i++)
      w[i] = packet[2 + i];

    // A report written before a core reset can arrive after it, so the epoch
    // is the last one whose release plus the report's milliseconds is past.
    epoch = -1;
    foreach (release_ns[i])
      if (release_ns[i] + real'(w[1]) * 1.0e6 < $realtime)
        epoch = i;
    if (epoch < 0) begin
      check(0, "report before the core reset ended");
      return;
    end
    while (epoch_reports.size() <= epoch)
      epoch_reports.push_back(0);
    index = ++epoch_reports[epoch];
    k = reports;

    // words 0 and 1: kind, skipped ticks, layout and milliseconds
    field(w[0] == (32'h0002_0001 ^ expect_flip[0]), k, "word 0", w[0], 32'h0002_0001 ^ expect_flip[0]);
    field(hk_period > 0 && w[1] == (index * hk_period ^ expect_flip[1]), k, "milliseconds", w[1],
          index * hk_period ^ expect_flip[1]);
    sample_ns = release_ns[epoch] + real'(w[1]) * 1.0e6;
    at_us = (sample_ns - link_start_ns()) / 1000.0;
    from_us = -1.0e9;
    foreach (core_reset_us[i])
      if (core_reset_us[i] < at_us)
        from_us = core_reset_us[i];
    $display("INFO board: report %0d at %0.1f us, sampled %0.1f us after the link start: %08h %08h %08h %08h fill %0d, I2C %08h slots %08h %08h %08h",
             k, $realtime / 1000.0, at_us, w[1], w[2], w[3], w[4], w[6], w[19], w[20], w[21], w[22]);

    // word 2: core shot counter, bounded by the MARKERs and the time since reset
    begin
      int upper;
      int lower;
      upper = first_shot + ((at_us > train_us) ? int'($floor((at_us - train_us) / shot_us)) : 0);
      if (int'($floor((sample_ns - release_ns[epoch]) / (shot_us * 1000.0))) > upper)
        upper = int'($floor((sample_ns - release_ns[epoch]) / (shot_us * 1000.0)));
      upper += 2;
      lower = 0;
      if (at_us > train_us + 3.0 * shot_us + LOCK_MARGIN_US && at_us < link_end_us + LOCK_MARGIN_US
          && at_us - from_us > 4.0 * shot_us)
        lower = first_shot + int'($floor((at_us - LOCK_MARGIN_US - train_us) / shot_us)) - 1;
      check(int'(w[2]) <= upper && int'(w[2]) >= lower,
            $sformatf("report %0d shot counter %0d outside %0d to %0d", k, w[2], lower, upper));
    end

    // word 3: STATUS and the image running
    expected = 32'h0000_007F;
    mask     = 32'hFFFF_00FF;
    if (open_link) mask &= ~32'h18;
    if (open_ring) mask &= ~32'h40;
    if (open_dhb)  mask &= ~32'h24;
    if (!open_link) begin
      if (at_us < 0.0 || at_us > link_end_us + 6.0 * shot_us + LOCK_MARGIN_US)
        mask |= 32'hFF00;
      else if (at_us > train_us + shot_us + LOCK_MARGIN_US && at_us < link_end_us + LOCK_MARGIN_US) begin
        mask |= 32'hFF00;
        expected |= 32'hFF00;
      end
    end
    field((w[3] & mask) == (expected & mask), k, "STATUS and image", w[3], expected);

    // words 4 to 7: clock losses, command errors, ring fill and drops
    mask = (open_link ? 32'h0 : 32'hFFFF) | (open_dhb ? 32'h0 : 32'hFF_0000) | 32'hFF00_0000;
    field((w[4] & mask) == expect_flip[4], k, "clock losses", w[4], expect_flip[4]);
    field(w[5] == expect_flip[5], k, "CMD_ERRORS", w[5], expect_flip[5]);
    report_sample_ns.push_back(sample_ns);
    report_fill.push_back(w[6]);
    field(open_ring || w[7] == expect_flip[7], k, "RING_DROPPED", w[7], expect_flip[7]);

    // words 8 to 15: word errors and bad sums of beam pairs
    for (int pair = 0; pair < 4; pair++) begin
      bit [15:0] errors [2];
      bit [15:0] errors_mask [2];
      word_errors_at(2 * pair, from_us, at_us, errors[0], errors_mask[0]);
      word_errors_at(2 * pair + 1, from_us, at_us, errors[1], errors_mask[1]);
      field(open_link || (w[8 + pair] & {errors_mask[1], errors_mask[0]}) == {errors[1], errors[0]}, k,
            $sformatf("WORD_ERRORS beams %0d and %0d", 2 * pair, 2 * pair + 1), w[8 + pair],
            {errors[1], errors[0]});
      for (int half = 0; half < 2; half++) begin
        int low;
        int high;
        int count;
        bad_sum_bounds(2 * pair + half, from_us, at_us, low, high);
        count = int'(half ? w[12 + pair][31:16] : w[12 + pair][15:0]);
        check(count >= low && count <= high,
              $sformatf("report %0d BAD_SUMS beam %0d is %0d, expected %0d to %0d at %0.1f us", k,
                        2 * pair + half, count, low, high, at_us));
      end
    end

    // words 16 to 18: table, terrain and late records
    field(open_tables || w[16] == expect_flip[16], k, "TABLE_STATUS", w[16], expect_flip[16]);
    field(open_tables || w[17] == expect_flip[17], k, "TERRAIN_STATUS", w[17], expect_flip[17]);
    field(w[18] == expect_flip[18], k, "TRACK_LATE", w[18], expect_flip[18]);

    // words 19 to 23: bus status and sensor slots
    begin
      bit [3:0]  stale;
      bit [31:0] slot_word [4];
      bit [15:0] value [3];
      bit        nack [3];
      value[0] = TEMPERATURE;
      value[1] = SUPPLY;
      value[2] = SHUNT;
      nack[0]  = sensor_nack[0];
      nack[1]  = sensor_nack[1];
      nack[2]  = sensor_nack[1];
      stale = 4'b1000;
      for (int s = 0; s < 3; s++) begin
        bit [31:0] good_word;
        bit [31:0] fresh_word;
        bit [31:0] nack_word;
        good_word  = {4'd0, 2'd0, 1'b1, 1'b0, 8'd0, value[s]};
        fresh_word = {4'd0, 2'd0, 1'b1, 1'b1, 8'd0, 16'd0};
        nack_word  = {4'd0, 2'd1, 1'b1, 1'b1, 8'(index), 16'd0};
        stale[s] = nack[s];
        if (nack[s] && i2c_control[8]) begin
          field(w[20 + s] == nack_word, k, $sformatf("slot %0d", s), w[20 + s], nack_word);
        end else if (nack[s]) begin
          // standard mode rounds can outlast the period, so only a bound
          field(w[20 + s][31:24] == nack_word[31:24] && w[20 + s][15:0] == 0 && w[20 + s][23:16] >= 1
                && int'(w[20 + s][23:16]) <= index, k, $sformatf("slot %0d", s), w[20 + s], nack_word);
        end else if (index == 1 && !i2c_control[8]) begin
          field(w[20 + s] == good_word || w[20 + s] == fresh_word, k, $sformatf("slot %0d", s), w[20 + s],
                good_word);
          stale[s] = w[20 + s] == fresh_word;
        end else begin
          field(w[20 + s] == good_word, k, $sformatf("slot %0d", s), w[20 + s], good_word);
        end
      end
      field(w[23] == 32'h0100_0000, k, "slot 3", w[23], 32'h0100_0000);
      // A core reset that meets a read can leave a device holding SDA, which
      // the first read after it recovers
      field((w[19] & 32'hFEFF_00FF) == {28'd0, stale} && int'(w[19][15:8]) <= (epoch > 0 ? 1 : 0),
            k, "I2C_STATUS", w[19], {28'd0, stale});
    end
  endfunction

  // ==========================================================================
  // End of case
  // ==========================================================================
  // A pulse is awaited for 1 ms after an accepted reload only
  function automatic int outstanding();
    return reply_at.size() - replies_taken
           + ((reload_reply_ns > 0.0 && programn_rise.size() == 0 && $realtime < reload_reply_ns + 1.0e6) ? 1 : 0);
  endfunction

  function automatic void finish();
    int expected_reports;

    // flash replies and PROGRAMN
    for (int i = replies_taken; i < reply_at.size(); i++)
      check(0, $sformatf("no flash reply to the frame ending at %0.1f us", reply_at[i]));
    if (programn_pulse) begin
      check(programn_fall.size() == 1 && programn_rise.size() == 1,
            $sformatf("PROGRAMN pulled once and released (%0d falls, %0d rises)",
                      programn_fall.size(), programn_rise.size()));
      check(programn_rise.size() > 0 && programn_rise[0] - programn_fall[0] >= pulse_min_ns,
            $sformatf("PROGRAMN low for %0.1f ns, at least %0.1f ns",
                      programn_rise.size() > 0 ? programn_rise[0] - programn_fall[0] : 0.0, pulse_min_ns));
`ifndef TB_NO_HIERARCHY
      check(reload_loads == 1, $sformatf("reload wait entered once (%0d)", reload_loads));
`endif
    end else begin
      check(programn_fall.size() == 0, $sformatf("PROGRAMN never pulled (%0d falls)", programn_fall.size()));
    end
    // Whatever the case expects, a pull must follow a passing check and the
    // reload reply at the unit's port. The replies must also reach the DHB
    // before the pull would have come without the cut of the reload wait.
    foreach (programn_fall[i]) begin
      real full_ns;
      full_ns = programn_fall[i] + (reload_delay - RELOAD_REMAINING) * CORE_NS;
      check(check_taken_ns > 0.0 && reload_taken_ns > check_taken_ns && programn_fall[i] > reload_taken_ns,
            $sformatf("PROGRAMN pulled at %0.1f us, after the passing check (%0.1f us) and the reload reply (%0.1f us) left the unit",
                      programn_fall[i] / 1000.0, check_taken_ns / 1000.0, reload_taken_ns / 1000.0));
      check(check_reply_ns > 0.0 && reload_reply_ns > check_reply_ns && full_ns > reload_reply_ns,
            $sformatf("passing check (%0.1f us) and reload reply (%0.1f us) at the DHB before the uncut pull (%0.1f us)",
                      check_reply_ns / 1000.0, reload_reply_ns / 1000.0, full_ns / 1000.0));
    end

`ifndef STUB_TOP
    // flash model, which must at least have answered the power-up status read
`ifdef GATE_LEVEL
    check(tb_top.dut.\u_flash.power_up_done  === 1'b1, "flash answered the power-up status read");
`else
    check(tb_top.dut.u_flash.power_up_done === 1'b1, "flash answered the power-up status read");
`endif
    check(flash_errors == 0, $sformatf("flash model rules kept (%0d errors)", flash_errors));
    check(flash_ignored == 0, $sformatf("flash ignored no command (%0d)", flash_ignored));
    check(flash_protected == 0, $sformatf("no write reached the protected region (%0d)", flash_protected));
    check(flash_erases == expected_erases && flash_programs == expected_programs,
          $sformatf("flash saw %0d erases and %0d programs, expected %0d and %0d", flash_erases,
                    flash_programs, expected_erases, expected_programs));
    begin
      int        wrong;
      bit [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < golden_bytes; i++)
        crc = crc32_byte(crc, u_flash.memory[i]);
      check(golden_bytes > 0 && crc == golden_crc,
            $sformatf("golden contents unchanged (CRC-32 of %0d bytes %08h, expected %08h)", golden_bytes,
                      crc, golden_crc));
      wrong = 0;
      for (int i = 0; i < image_bytes; i++)
        if (u_flash.memory[UPDATE_BASE + i] !== image_byte(image_seed, i))
          wrong++;
      check(wrong == 0, $sformatf("update image in the flash (%0d of %0d bytes differ)", wrong, image_bytes));
    end

    // sensors, read at least in the round at every core reset
    check(u_temperature.timing_errors == temperature_before && u_monitor.timing_errors == monitor_before,
          $sformatf("I2C timing limits kept after the first release (%0d and %0d errors, %0d and %0d before)",
                    u_temperature.timing_errors - temperature_before, u_monitor.timing_errors - monitor_before,
                    temperature_before, monitor_before));
    check(sensor_nack[0] ? (u_temperature.reads == 0 && u_temperature.starts > 0) : u_temperature.reads > 0,
          $sformatf("temperature sensor at 0x48 %s (%0d reads, %0d starts)",
                    sensor_nack[0] ? "addressed and silent" : "read", u_temperature.reads, u_temperature.starts));
    check(sensor_nack[1] ? (u_monitor.reads == 0 && u_monitor.starts > 0) : u_monitor.reads > 0,
          $sformatf("monitor at 0x40 %s (%0d reads, %0d starts)",
                    sensor_nack[1] ? "addressed and silent" : "read", u_monitor.reads, u_monitor.starts));
`endif

    // reports: every one sampled 1 ms before the end has arrived, and each
    // ring fill is no more than the words that left the lanes after it
    expected_reports = 0;
    if (hk_period > 0)
      foreach (release_ns[i]) begin
        real until_ns;
        until_ns = (i + 1 < release_ns.size()) ? release_ns[i + 1] : $realtime - 1.0e6;
        if (until_ns > release_ns[i])
          expected_reports += int'((until_ns - release_ns[i]) / (hk_period * 1.0e6) - 0.5);
      end
    if (expect_flip[24])
      expected_reports += 1000;
    check(reports >= expected_reports && (hk_period == 0 || reports > 0),
          $sformatf("%0d housekeeping reports received, at least %0d expected", reports, expected_reports));
    foreach (report_fill[r]) begin
      longint later;
      later = 0;
      foreach (packet_end_ns[i])
        if (packet_end_ns[i] > report_sample_ns[r])
          later += packet_words[i];
      check(open_ring || longint'(report_fill[r]) + longint'(fill_slack) <= later,
            $sformatf("report %0d RING_FILL %0d, at most the %0d words sent after it", r + 1, report_fill[r],
                      later));
    end
    $display("INFO board: %0d flash replies, %0d reports, %0d PROGRAMN pulses, flash %0d erases %0d programs",
             replies_taken, reports, programn_fall.size(), flash_erases, flash_programs);
    foreach (programn_fall[i])
      $display("INFO board: PROGRAMN low at %0.3f us for %0.1f ns, check reply left the unit at %0.3f us, reload reply at %0.3f us",
               programn_fall[i] / 1000.0, i < programn_rise.size() ? programn_rise[i] - programn_fall[i] : 0.0,
               check_taken_ns / 1000.0, reload_taken_ns / 1000.0);
  endfunction

endmodule
