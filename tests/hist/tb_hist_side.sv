// ----------------------------------------------------------------------------
// tb_hist_side.sv : hist_side and sum_scheduler driven from a case file
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_hist_side;

    logic core_clk = 1'b0;
    logic core_rst = 1'b1;
    logic hist_rst = 1'b1;

    always #5.5 core_clk = !core_clk;

    // ------------------------------------------------------------------------
    // Stimulus signals
    // ------------------------------------------------------------------------

    logic [3:0]   word_valid = '0;
    logic [7:0]   word_type = '0;
    logic [95:0]  word_payload = '0;
    logic [3:0]   word_fault = '0;
    logic [3:0]   beam_locked = '0;
    logic         side_clock_ok = 1'b0;
    logic         side_clock_gap = 1'b0;
    logic [95:0]  win_start = '0;
    logic [3:0]   win_mode = '0;
    logic [47:0]  win_low = '0;
    logic [47:0]  win_high = '1;
    logic [3:0]   win_seed_bad = '0;
    logic [7:0]   shots_per_sum = 8'd100;
    logic [15:0]  shot_period = 16'd4500;
    logic         ro_ready = 1'b0;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic [7:0]   marker_valid;
    logic [95:0]  marker_shot;
    logic [23:0]  shot_count, sum_start, next_start;
    logic [7:0]   sum_shots;
    logic         shot_tick, aligned, sum_valid;

    always_comb begin
        marker_valid = '0;
        marker_shot  = '0;
        for (int b = 0; b < 4; b++) begin
            marker_valid[b]          = word_valid[b] && (word_type[2*b +: 2] == 2'd2);
            marker_shot[12*b +: 12]  = word_payload[24*b + 12 +: 12];
        end
    end

    sum_scheduler sched (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .marker_valid  (marker_valid),
        .marker_shot   (marker_shot),
        .beam_locked   ({4'd0, beam_locked}),
        .shots_per_sum (shots_per_sum),
        .shot_period   (shot_period),
        .shot_count    (shot_count),
        .shot_tick     (shot_tick),
        .aligned       (aligned),
        .sum_valid     (sum_valid),
        .sum_start     (sum_start),
        .sum_shots     (sum_shots),
        .next_start    (next_start)
    );

    logic         ro_valid, ro_status, ro_last;
    logic [11:0]  ro_index;
    logic [2:0]   ro_beam;
    logic [31:0]  ro_data;
    logic [23:0]  ro_search;
    logic [127:0] bad_sums;
    logic [3:0]   sci_tag, sci_marker, sci_open, sci_close, sci_win_mode;
    logic [95:0]  sci_payload, sci_sum_start, sci_win_start;

    hist_side #(.SIDE(1'b0)) dut (
        .core_clk       (core_clk),
        .core_rst       (hist_rst),
        .word_valid     (word_valid),
        .word_type      (word_type),
        .word_payload   (word_payload),
        .word_fault     (word_fault),
        .beam_locked    (beam_locked),
        .side_clock_ok  (side_clock_ok),
        .side_clock_gap (side_clock_gap),
        .win_start      (win_start),
        .win_mode       (win_mode),
        .win_low        (win_low),
        .win_high       (win_high),
        .win_seed_bad   (win_seed_bad),
        .sum_valid      (sum_valid),
        .sum_start      (sum_start),
        .sum_shots      (sum_shots),
        .ro_valid       (ro_valid),
        .ro_ready       (ro_ready),
        .ro_status      (ro_status),
        .ro_index       (ro_index),
        .ro_beam        (ro_beam),
        .ro_data        (ro_data),
        .ro_last        (ro_last),
        .ro_search      (ro_search),
        .bad_sums       (bad_sums),
        .sci_tag        (sci_tag),
        .sci_marker     (sci_marker),
        .sci_open       (sci_open),
        .sci_close      (sci_close),
        .sci_payload    (sci_payload),
        .sci_sum_start  (sci_sum_start),
        .sci_win_start  (sci_win_start),
        .sci_win_mode   (sci_win_mode)
    );

`ifndef PRIMS_DP16KD
    // ------------------------------------------------------------------------
    // RAM corruption hook
    // ------------------------------------------------------------------------

    event        corrupt_event;
    logic [1:0]  corrupt_beam;
    logic        corrupt_bank;
    logic [11:0] corrupt_bin;
    logic [17:0] corrupt_mask;

    for (genvar b = 0; b < 4; b++) begin : g_corrupt_beam
        for (genvar k = 0; k < 2; k++) begin : g_corrupt_bank
            for (genvar j = 0; j < 4; j++) begin : g_corrupt_block
                always @(corrupt_event)
                    if (corrupt_beam == b && corrupt_bank == k && corrupt_bin[11:10] == j)
                        dut.g_beam[b].engine.g_bank[k].g_block[j].ram.bram.ram.memory[corrupt_bin[9:0]] =
                            dut.g_beam[b].engine.g_bank[k].g_block[j].ram.bram.ram.memory[corrupt_bin[9:0]]
                            ^ corrupt_mask;
            end
        end
    end

`endif

    // ------------------------------------------------------------------------
    // Output log and X checks
    // ------------------------------------------------------------------------

    integer log_file;
    integer cycle = 0;
    integer errors = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (!core_rst) begin
            if (^ro_valid === 1'bx || (ro_valid && ^{ro_status, ro_index, ro_beam, ro_data, ro_last, ro_search} === 1'bx)) begin
                $fdisplay(log_file, "E unknown readout output at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (^{sum_valid, sum_start, sum_shots, aligned, shot_tick} === 1'bx) begin
                $fdisplay(log_file, "E unknown schedule output at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (ro_valid && ro_ready)
                $fdisplay(log_file, "R %0d %0d %0d %08x %0d %0d %06x",
                          ro_status, ro_index, ro_beam, ro_data, ro_last, cycle, ro_search);
        end
    end

    // no unknown count leaves the increment, and collisions are counted
    integer collisions [4][2][4];

    for (genvar b = 0; b < 4; b++) begin : g_watch_beam
        always @(posedge core_clk)
            if (!core_rst && dut.g_beam[b].engine.update.s3_valid === 1'b1
                && ^dut.g_beam[b].engine.update.s3_count === 1'bx) begin
                $fdisplay(log_file, "E unknown count in beam %0d at cycle %0d", b, cycle);
                errors = errors + 1;
            end
`ifndef PRIMS_DP16KD
        for (genvar k = 0; k < 2; k++) begin : g_watch_bank
            for (genvar j = 0; j < 4; j++) begin : g_watch_block
                assign collisions[b][k][j] = dut.g_beam[b].engine.g_bank[k].g_block[j].ram.bram.ram.collisions;
            end
        end
`endif
    end

    integer collision_total;

    // collided RAM words followed to their use
    logic [2303:0] collision_tally;

    `TB_COLLISION_BEAMS(dut, g_collision, collision_tally)

    integer kind_count [3];
    integer monitor_total;
    integer used_total;

`ifdef SCIENCE_TAP
    // ------------------------------------------------------------------------
    // Band selectors on the tap
    // ------------------------------------------------------------------------

    logic [19:0]      band_half = 20'd2830;
    logic             tg_valid, tg_last;
    logic [31:0]      tg_data;
    logic [11:0]      tg_length;
    logic [2:0]       tg_beam;
    logic [7:0][31:0] tag_drops;
    logic             reset_before = 1'b1;

    science_path science (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .side_rst        ({2{core_rst}}),
        .sci_tag         ({4'd0, sci_tag}),
        .sci_marker      ({4'd0, sci_marker}),
        .sci_open        ({4'd0, sci_open}),
        .sci_close       ({4'd0, sci_close}),
        .sci_fault       (8'd0),
        .sci_payload     ({96'd0, sci_payload}),
        .sci_sum_start   ({96'd0, sci_sum_start}),
        .sci_win_start   ({96'd0, sci_win_start}),
        .sci_win_mode    ({4'd0, sci_win_mode}),
        .band_half_width (band_half),
        .band_enable     (8'h0F),
        .tg_valid        (tg_valid),
        .tg_ready        (1'b1),
        .tg_data         (tg_data),
        .tg_last         (tg_last),
        .tg_length       (tg_length),
        .tg_beam         (tg_beam),
        .tag_drops       (tag_drops)
    );

    initial void'($value$plusargs("band_half=%h", band_half));

    always @(posedge core_clk) begin
        if (core_rst && !reset_before)
            $fdisplay(log_file, "S %0d", cycle);
        reset_before <= core_rst;
        if (!core_rst && tg_valid)
            $fdisplay(log_file, "T %0d %0d %0d %08x", tg_beam, tg_length, tg_last, tg_data);
    end
`endif

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    reg [1023:0] case_path, log_path;
    integer      case_file, count;
    reg [31:0]   f [0:24];
    integer      i;

    initial begin
        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("log=%s", log_path))
            $fatal(1, "usage: +case=<file> +log=<file>");
        case_file = $fopen(case_path, "r");
        log_file  = $fopen(log_path, "w");
        if (case_file == 0 || log_file == 0)
            $fatal(1, "cannot open case or log file");

        repeat (4) @(negedge core_clk);
        core_rst = 1'b0;
        hist_rst = 1'b0;

        forever begin
            count = $fscanf(case_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                            f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12],
                            f[13], f[14], f[15], f[16], f[17], f[18], f[19], f[20], f[21], f[22], f[23], f[24]);
            if (count != 25) begin
                $fdisplay(log_file, "E case file line with %0d fields", count);
                break;
            end
            if (f[0] == 9)
                break;
            case (f[0])
                1: begin
                    win_start[24*f[1] +: 24] = f[2][23:0];
                    win_mode[f[1]]           = f[3][0];
                    win_low[12*f[1] +: 12]   = f[4][11:0];
                    win_high[12*f[1] +: 12]  = f[5][11:0];
                    win_seed_bad[f[1]]       = f[6][0];
                end
                2: begin
                    shots_per_sum = f[1][7:0];
                    shot_period   = f[2][15:0];
                end
`ifndef PRIMS_DP16KD
                3: begin
                    corrupt_beam = f[1][1:0];
                    corrupt_bank = f[2][0];
                    corrupt_bin  = f[3][11:0];
                    corrupt_mask = f[4][17:0];
                    -> corrupt_event;
                end
`endif
                0: begin
                    core_rst       = f[1][0];
                    hist_rst       = f[1][0] ^ f[1][1];
                    ro_ready       = f[2][0];
                    side_clock_ok  = f[3][0];
                    side_clock_gap = f[4][0];
                    for (i = 0; i < 4; i = i + 1) begin
                        word_valid[i]            = f[5 + 5*i][0];
                        word_type[2*i +: 2]      = f[6 + 5*i][1:0];
                        word_payload[24*i +: 24] = f[7 + 5*i][23:0];
                        word_fault[i]            = f[8 + 5*i][0];
                        beam_locked[i]           = f[9 + 5*i][0];
                    end
                    @(negedge core_clk);
                end
                default: begin
                    $fdisplay(log_file, "E unknown case line kind %0d", f[0]);
                    errors = errors + 1;
                end
            endcase
        end

        for (i = 0; i < 4; i = i + 1)
            $fdisplay(log_file, "B %0d %0d", i, bad_sums[32*i +: 32]);
        monitor_total = 0;
        used_total    = 0;
        for (i = 0; i < 18; i = i + 1) begin
            kind_count[i % 3] = 0;
            for (count = 0; count < 4; count = count + 1)
                kind_count[i % 3] = kind_count[i % 3] + collision_tally[576*count + 32*i +: 32];
            if (i % 3 == 2) begin
                $fdisplay(log_file, "C %0d %0d %0d %0d", i / 3, kind_count[0], kind_count[1], kind_count[2]);
                monitor_total = monitor_total + kind_count[0];
                used_total    = used_total + kind_count[2];
            end
        end
        if (used_total != 0) begin
            $fdisplay(log_file, "E %0d collided RAM words reached a count, parity check or readout word",
                      used_total);
            errors = errors + 1;
        end
`ifndef PRIMS_DP16KD
        // the monitor must see every collision that the stand-in counts
        collision_total = 0;
        for (i = 0; i < 32; i = i + 1)
            collision_total = collision_total + collisions[i / 8][(i / 4) % 2][i % 4];
        if (collision_total != monitor_total) begin
            $fdisplay(log_file, "E RAM stand-in counted %0d collisions, the monitor %0d",
                      collision_total, monitor_total);
            errors = errors + 1;
        end
`endif
`ifdef SCIENCE_TAP
        repeat (3000) @(negedge core_clk);
        for (i = 0; i < 4; i = i + 1)
            $fdisplay(log_file, "G %0d %0d", i, tag_drops[i]);
`endif
        $fdisplay(log_file, "D %0d", errors);
        $fclose(log_file);
        $finish;
    end

endmodule
