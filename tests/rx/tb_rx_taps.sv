// ----------------------------------------------------------------------------
// tb_rx_taps.sv : lane delay controls, reversals and core resets
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_rx_taps;

    localparam int BIT_PS      = 1667;
    localparam int CORE_HALF   = 5556;
    localparam int SHOT_WORDS  = 300;
    localparam int TRAIN_WORDS = 200;
    localparam int SHOT_CYCLES = 450;

    // Core reset from a RESET register write: 15 stretched cycles and the
    // two release flops of reset_sync
    localparam int SOFT_RESET_CYCLES = 17;

    localparam logic [1:0] TYPE_TAG    = 2'd1;
    localparam logic [1:0] TYPE_MARKER = 2'd2;
    localparam logic [1:0] TYPE_TRAIN  = 2'd3;

    localparam logic [23:0] TRAIN_PAYLOAD = 24'h3E973B;

    // ========================================================================
    // Register file and receiver side
    // ========================================================================

    logic        fwd_clk;
    logic [11:0] data_pin;
    logic        core_clk;
    logic        core_rst;

    logic        wr_en;
    logic [15:0] addr;
    logic [31:0] wr_data;
    logic [31:0] rd_data;

    logic [7:0]        shots_per_sum;
    logic [15:0]       shot_period;
    logic [7:0]        dump_mask;
    logic [5:0]        dhb_phase;
    logic              core_reset_req, sdram_reset_req, dhb_reset_req;
    logic              left_reset_req, right_reset_req;
    logic [7:0][23:0]  win_start;
    logic [7:0]        win_mode;
    logic [7:0][20:0]  lane_delay;
    logic [7:0][17:0]  beam_scale;
    logic [7:0]        track_enable;
    logic [31:0]       track_gains, track_gates;
    logic [15:0]       acq_margin;
    logic [23:0]       range_offset;
    logic [1:0][31:0]  kernel;
    logic [1:0][2:0]   centre;
    logic [1:0][15:0]  min_count;
    logic [1:0][7:0]   min_separation;
    logic [1:0][23:0]  bg_scale;
    logic [15:0]       hk_period;
    logic [31:0]       i2c_control, i2c_slots_01, i2c_slots_23;
    logic [19:0]       band_half;
    logic [7:0]        band_enable;

    registers u_regs (
        .clk             (core_clk),
        .rst             (core_rst),
        .wr_en           (wr_en),
        .rd_en           (1'b0),
        .addr            (addr),
        .wr_data         (wr_data),
        .rd_data         (rd_data),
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
        .beam_scale      (beam_scale),
        .track_enable    (track_enable),
        .track_gains     (track_gains),
        .track_gates     (track_gates),
        .acq_margin      (acq_margin),
        .range_offset    (range_offset),
        .kernel          (kernel),
        .centre          (centre),
        .min_count       (min_count),
        .min_separation  (min_separation),
        .bg_scale        (bg_scale),
        .hk_period       (hk_period),
        .i2c_control     (i2c_control),
        .i2c_slots_01    (i2c_slots_01),
        .i2c_slots_23    (i2c_slots_23),
        .band_half       (band_half),
        .band_enable     (band_enable),
        .status          ('0),
        .ring_fill       ('0),
        .ring_dropped    ('0),
        .shot_count      ('0),
        .cmd_errors      ('0),
        .link_status     ('0),
        .word_errors     ('0),
        .bad_sums        ('0),
        .lock_losses     ('0),
        .table_status    ('0),
        .terrain_status  ('0),
        .terrain_fault   ('0),
        .track_late      ('0),
        .track_status    ('0),
        .track_estimate  ('0),
        .track_rate      ('0),
        .track_window    ('0),
        .i2c_errors      ('0),
        .i2c_status      ('0),
        .flash_status    ('0),
        .tag_drops       ('0)
    );

    logic [3:0]       word_valid;
    logic [3:0][1:0]  word_type;
    logic [3:0][23:0] word_payload;
    logic [3:0]       word_fault;
    logic [3:0]       beam_locked;
    logic [3:0][31:0] link_status;
    logic [3:0][31:0] word_errors;
    logic [3:0][31:0] lock_losses;
    logic             side_clock_ok;
    logic             side_clock_gap;
    logic             sclk_out;
    logic             eclk_out;

    rx_side #(.SIDE(0)) dut (
        .clk_pin        (fwd_clk),
        .data_pin       (data_pin),
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .side_reset_req (left_reset_req),
        .shot_period    (shot_period),
        .lane_delay     (lane_delay[3:0]),
        .word_valid     (word_valid),
        .word_type      (word_type),
        .word_payload   (word_payload),
        .word_fault     (word_fault),
        .beam_locked    (beam_locked),
        .link_status    (link_status),
        .word_errors    (word_errors),
        .lock_losses    (lock_losses),
        .side_clock_ok  (side_clock_ok),
        .side_clock_gap (side_clock_gap),
        .sclk_out       (sclk_out),
        .eclk_out       (eclk_out)
    );

    // ========================================================================
    // Link words and clocks
    // ========================================================================

    function automatic logic [29:0] frame(input logic [1:0] kind, input logic [23:0] payload);
        logic [25:0] data;
        logic [3:0]  crc;
        logic        feedback;
        data = {kind, payload};
        crc  = 4'h0;
        for (int i = 25; i >= 0; i--) begin
            feedback = crc[3] ^ data[i];
            crc      = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
        end
        return {data, crc ^ 4'h5};
    endfunction

    function automatic logic [29:0] word_of(input int beam, input int index);
        int shot;
        int slot;
        if (index < TRAIN_WORDS)
            return frame(TYPE_TRAIN, TRAIN_PAYLOAD);
        shot = (index - TRAIN_WORDS) / SHOT_WORDS;
        slot = (index - TRAIN_WORDS) % SHOT_WORDS;
        if (slot == 0)
            return frame(TYPE_MARKER, {12'(shot + 100 * beam), (shot == 0) ? 12'd0 : 12'(SHOT_WORDS - 1)});
        return frame(TYPE_TAG, 24'(slot * 37 + beam * 5 + shot * 11));
    endfunction

    // Data changes half a bit before each forwarded clock edge
    int bit_index;

    initial begin
        fwd_clk   = 1'b0;
        data_pin  = '0;
        bit_index = 0;
        forever begin
            for (int n = 0; n < 12; n++) begin
                logic [29:0] word;
                word = word_of(n / 3, bit_index / 10);
                data_pin[n] <= word[29 - 10 * (n % 3) - bit_index % 10];
            end
            #(BIT_PS / 2);
            fwd_clk = ~fwd_clk;
            #(BIT_PS - BIT_PS / 2);
            bit_index++;
        end
    end

    initial begin
        core_clk = 1'b0;
        forever #CORE_HALF core_clk = ~core_clk;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int  errors = 0;
    bit  break_copy;
    bit  copy_armed = 1'b0;
    bit  before_reload;
    int  copy_checks = 0;
    int  idle_checks = 0;
    int  tap_moves [12];
    int  taps_seen [12];
    int  taps_last [12];

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("%0t ERROR %s", $time, text);
    endtask

    // Sequencer outputs, the lane copies of LOADN and MOVE, and DIRECTION
    // at each DELAYF
    logic [11:0] sequencer_loadn, sequencer_move;
    logic [11:0] lane_loadn, lane_move, cell_direction;

    assign sequencer_loadn = dut.delay_loadn;
    assign sequencer_move  = dut.delay_move;

    for (genvar n = 0; n < 12; n++) begin : g_probe
        assign lane_loadn[n]     = dut.g_lane[n].lane_loadn;
        assign lane_move[n]      = dut.g_lane[n].lane_move;
        assign cell_direction[n] = dut.g_lane[n].u_capture.u_delay.DIRECTION;
        assign taps_seen[n]      = dut.g_lane[n].u_capture.u_delay.taps;
    end

    // Every lane copy equals the sequencer output of the cycle before. With
    // +break_copy the expected MOVE of lane 4 is inverted once it has first
    // risen, so the check must fail.
    logic [23:0] expected_copy;
    bit          planted          = 1'b0;
    bit          direction_raised = 1'b0;

    always @(posedge core_clk) begin
        logic [23:0] copy_now;
        copy_now = {lane_loadn, lane_move};
        if (copy_armed) begin
            if (break_copy && !planted && expected_copy[4]) begin
                expected_copy[4] = ~expected_copy[4];
                planted = 1'b1;
            end
            copy_checks++;
            if (copy_now !== expected_copy)
                fail($sformatf("lane copies %h, sequencer gave %h one cycle before", copy_now, expected_copy));
            if (cell_direction !== 12'd0 && !direction_raised) begin
                direction_raised = 1'b1;
                fail($sformatf("DELAYF DIRECTION %h, the taps must only rise", cell_direction));
            end
        end
        expected_copy = {sequencer_loadn, sequencer_move};
    end

    // From the cold reset release to the first reload every sequencer output
    // must equal the lane copies' reset value, so that a lane copy released
    // a cycle early or late cannot move its tap. With +break_idle the LOADN
    // of lane 0 is expected high instead, so the check must fail.
    bit break_idle;

    always @(posedge core_clk) begin
        if (dut.delay_reload === 1'b1)
            before_reload = 1'b0;
        if (before_reload && copy_armed) begin
            idle_checks++;
            if ({sequencer_loadn, sequencer_move} !== {23'd0, break_idle} << 12)
                fail("sequencer output left its reset value before the first reload");
        end
    end

    // Shortest control intervals at the lane copies, in core cycles: MOVE
    // high, MOVE low between pulses, LOADN low and LOADN high before MOVE
    // rises. Each must be at least 2 (Tag Link Receiver, section 6.2).
    localparam int SHORTEST_CYCLES = 2;

    int move_high_min  = 1 << 30;
    int move_low_min   = 1 << 30;
    int loadn_low_min  = 1 << 30;
    int loadn_lead_min = 1 << 30;
    int move_run   [12];
    int loadn_run  [12];
    bit move_seen  [12];
    bit loadn_seen [12];
    logic [11:0] move_before, loadn_before;

    always @(posedge core_clk) begin
        if (copy_armed) begin
            for (int n = 0; n < 12; n++) begin
                if (lane_move[n] !== move_before[n]) begin
                    if (move_before[n] === 1'b1)
                        move_high_min = (move_run[n] < move_high_min) ? move_run[n] : move_high_min;
                    else if (move_seen[n])
                        move_low_min = (move_run[n] < move_low_min) ? move_run[n] : move_low_min;
                    if (lane_move[n] === 1'b1) begin
                        move_seen[n] = 1'b1;
                        if (loadn_seen[n] && lane_loadn[n] === 1'b1)
                            loadn_lead_min = (loadn_run[n] < loadn_lead_min) ? loadn_run[n] : loadn_lead_min;
                    end
                    move_run[n] = 0;
                end
                if (lane_loadn[n] !== loadn_before[n]) begin
                    if (loadn_before[n] === 1'b0 && loadn_seen[n])
                        loadn_low_min = (loadn_run[n] < loadn_low_min) ? loadn_run[n] : loadn_low_min;
                    if (lane_loadn[n] === 1'b1)
                        loadn_seen[n] = 1'b1;
                    loadn_run[n] = 0;
                end
                move_run[n]++;
                loadn_run[n]++;
            end
        end
        move_before  = lane_move;
        loadn_before = lane_loadn;
    end

    function automatic string cycles_text(input int cycles);
        return (cycles == 1 << 30) ? "none" : $sformatf("%0d", cycles);
    endfunction

    task automatic check_intervals;
        $display("shortest at the lanes, core cycles: MOVE high %0s, MOVE low %0s, LOADN low %0s, LOADN high before MOVE rises %0s",
                 cycles_text(move_high_min), cycles_text(move_low_min), cycles_text(loadn_low_min),
                 cycles_text(loadn_lead_min));
        if (move_high_min < SHORTEST_CYCLES || move_low_min < SHORTEST_CYCLES ||
            loadn_low_min < SHORTEST_CYCLES || loadn_lead_min < SHORTEST_CYCLES)
            fail("a LOADN or MOVE interval at a lane is shorter than 2 core cycles");
    endtask

    // Tap moves per lane. taps_ready comes from the sequencer, a cycle
    // ahead of the lane copies, so no tap may move while it is high. With
    // +break_ready it is taken as always high, so the check must fail.
    bit break_ready;
    int ready_moves = 0;

    always @(posedge core_clk)
        for (int n = 0; n < 12; n++) begin
            if (taps_seen[n] != taps_last[n]) begin
                tap_moves[n]++;
                if ((dut.taps_ready === 1'b1 || break_ready) && copy_armed) begin
                    ready_moves++;
                    fail($sformatf("lane %0d tap moved while taps_ready was high", n));
                end
            end
            taps_last[n] = taps_seen[n];
        end

    // ========================================================================
    // Helpers
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_us(input real microseconds);
        #(microseconds * 1.0e6);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        @(negedge core_clk);
        wr_en   = 1'b1;
        addr    = address;
        wr_data = data;
        @(negedge core_clk);
        wr_en   = 1'b0;
    endtask

    // Tap of lane n as written to LANE_DELAY. Round 1 lowers the even lanes
    // by 3 (lanes 0 and 2 to 0) and raises the odd lanes by 2, and round 2
    // returns every lane, so each lane reverses twice.
    int goal_round = 0;

    function automatic int tap_goal(input int n);
        if (goal_round != 1)
            return 1 + n;
        return (n % 2 == 0) ? ((n >= 3) ? n - 2 : 0) : n + 3;
    endfunction

    task automatic write_goals;
        for (int b = 0; b < 4; b++)
            write_register(16'h0108 + 16'(32 * b),
                           {9'd0, 7'(tap_goal(3 * b + 2)), 1'b0, 7'(tap_goal(3 * b + 1)), 1'b0, 7'(tap_goal(3 * b))});
    endtask

    task automatic check_taps(input string label);
        for (int n = 0; n < 12; n++)
            if (taps_seen[n] != tap_goal(n))
                fail($sformatf("%s: lane %0d at tap %0d, LANE_DELAY gives %0d", label, n, taps_seen[n], tap_goal(n)));
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    string test_name;
    int    moves_before [12];

    // Power-on reset, LANE_DELAY written for every lane of beams 0 to 3,
    // lock on every beam and every tap at its value
    task automatic start_up;
        time start;
        core_rst      = 1'b1;
        wr_en         = 1'b0;
        addr          = '0;
        wr_data       = '0;
        before_reload = 1'b1;
        core_cycles(20);
        @(negedge core_clk);
        core_rst   = 1'b0;
        copy_armed = 1'b1;

        write_register(16'h000C, 32'(SHOT_CYCLES));
        write_goals();

        start = $time;
        while (beam_locked != 4'b1111 && $time - start < 400_000_000)
            @(posedge core_clk);
        if (beam_locked != 4'b1111)
            fail($sformatf("beams locked %b after 400 us", beam_locked));
        wait_us(10.0);
        check_taps("start");
        if (idle_checks < 40)
            fail($sformatf("only %0d cycles checked before the first reload", idle_checks));
    endtask

    // A later core reset keeps lock, the sclk logic and the taps (Tag Link
    // Receiver, section 7), so no tap may move through it or after it.
    task automatic test_warm_reset;
        start_up();
        if (dut.warm !== 1'b1)
            fail("the side has not left its power-on state");
        for (int n = 0; n < 12; n++)
            moves_before[n] = tap_moves[n];

        @(negedge core_clk);
        core_rst = 1'b1;
        core_cycles(SOFT_RESET_CYCLES);
        @(negedge core_clk);
        core_rst = 1'b0;
        wait_us(20.0);

        for (int n = 0; n < 12; n++)
            if (tap_moves[n] != moves_before[n])
                fail($sformatf("warm reset: lane %0d tap moved %0d times, now %0d, LANE_DELAY %0d",
                               n, tap_moves[n] - moves_before[n], taps_seen[n], tap_goal(n)));
        check_taps("warm reset");
        if (beam_locked != 4'b1111)
            fail($sformatf("warm reset: beams locked %b 20 us after the reset", beam_locked));
    endtask

    // LANE_DELAY rewritten twice while locked, each write reversing every
    // lane. Each lane must reach its value under either DIRECTION reading of
    // the DELAYF model, and every beam must be locked again afterwards.
    task automatic test_reversal;
        int errors_before [4];
        int losses_before [4];
        start_up();
        for (int b = 0; b < 4; b++) begin
            errors_before[b] = word_errors[b];
            losses_before[b] = lock_losses[b];
        end

        for (int round = 1; round <= 2; round++) begin
            time start;
            goal_round = round;
            write_goals();
            wait_us(10.0);
            check_taps($sformatf("reversal %0d", round));
            start = $time;
            while (beam_locked != 4'b1111 && $time - start < 400_000_000)
                @(posedge core_clk);
            if (beam_locked != 4'b1111)
                fail($sformatf("reversal %0d: beams locked %b 400 us after the taps settled", round, beam_locked));
            wait_us(20.0);
        end

        for (int b = 0; b < 4; b++)
            $display("reversal: beam %0d counted %0d word errors and %0d lock losses", b,
                     word_errors[b] - errors_before[b], lock_losses[b] - losses_before[b]);
    endtask

    // The DELAYF reading in use, from +delayf_direction
    task automatic report_reading;
        string choice;
        bit    previous_expected;
        previous_expected = !($value$plusargs("delayf_direction=%s", choice) && choice == "same");
        #1;
        if (dut.g_lane[0].u_capture.u_delay.previous_move !== previous_expected)
            fail("DELAYF model is not in the DIRECTION reading asked for");
        $display("DELAYF takes DIRECTION at the %0s MOVE fall", previous_expected ? "previous" : "same");
    endtask

    initial begin
        break_copy  = $test$plusargs("break_copy");
        break_idle  = $test$plusargs("break_idle");
        break_ready = $test$plusargs("break_ready");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "copy";

        report_reading();
        if (test_name == "copy")
            start_up();
        else if (test_name == "reversal")
            test_reversal();
        else if (test_name == "warm_reset")
            test_warm_reset();
        else
            fail($sformatf("unknown test %s", test_name));

        if (copy_checks < 1000)
            fail($sformatf("only %0d cycles of lane copies checked", copy_checks));
        check_intervals();
        $display("lane copies checked in %0d cycles, %0d of them before the first reload",
                 copy_checks, idle_checks);
        if (errors == 0)
            $display("RESULT %s PASS", test_name);
        else
            $display("RESULT %s FAIL (%0d errors)", test_name, errors);
        $finish;
    end

    initial begin
        #(1_000_000_000);
        $display("RESULT %s FAIL (watchdog)", test_name);
        $finish;
    end

endmodule
