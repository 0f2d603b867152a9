// ----------------------------------------------------------------------------
// tb_science.sv : science path testbench driven by a vector file
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_science;

    logic              core_clk = 1'b0;
    logic              core_rst = 1'b1;

    logic [7:0]        sci_tag, sci_marker, sci_open, sci_close, sci_fault, sci_win_mode;
    logic [191:0]      sci_payload, sci_sum_start, sci_win_start;
    logic [19:0]       band_half_width;
    logic [7:0]        band_enable;
    logic              tg_valid, tg_ready, tg_last;
    logic [31:0]       tg_data;
    logic [11:0]       tg_length;
    logic [2:0]        tg_beam;
    logic [7:0][31:0]  tag_drops;

    science_path dut (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .side_rst        ({2{core_rst}}),
        .sci_tag         (sci_tag),
        .sci_marker      (sci_marker),
        .sci_open        (sci_open),
        .sci_close       (sci_close),
        .sci_fault       (sci_fault),
        .sci_payload     (sci_payload),
        .sci_sum_start   (sci_sum_start),
        .sci_win_start   (sci_win_start),
        .sci_win_mode    (sci_win_mode),
        .band_half_width (band_half_width),
        .band_enable     (band_enable),
        .tg_valid        (tg_valid),
        .tg_ready        (tg_ready),
        .tg_data         (tg_data),
        .tg_last         (tg_last),
        .tg_length       (tg_length),
        .tg_beam         (tg_beam),
        .tag_drops       (tag_drops)
    );

    always #5.556 core_clk = !core_clk;

    // ========================================================================
    // Log and stream checks
    // ========================================================================

    // desc_valid and desc_full are registers kept equal to their count
    logic [7:0]  desc_flags_wrong;

    for (genvar b = 0; b < 8; b++) begin : g_desc_check
        assign desc_flags_wrong[b] =
            dut.g_beam[b].select.desc_valid != (dut.g_beam[b].select.desc_count != 5'd0)
            || dut.g_beam[b].select.desc_full != (dut.g_beam[b].select.desc_count == 5'd16);
    end

    integer      log_file;
    integer      cycle = 0;
    integer      errors = 0;
    logic        held = 1'b0;
    logic [47:0] held_word;
    logic        checking = 1'b0;

    // Served beam's pop
    logic [7:0]  served_desc_pop;
    logic [7:0]  served_tag_pop;
    logic        served_load_tag;
    logic        ready_before = 1'b1;
    integer      last_after_stall = 0;
    integer      last_after_stall_waiting = 0;
    integer      body_empty = 0;

    assign served_desc_pop = dut.packer.state == 2'd1 ? dut.packer.beam_select : 8'd0;
    assign served_load_tag = dut.packer.state == 2'd3 && dut.packer.load
                             && (dut.tag_valid & dut.packer.beam_select) != 8'd0;
    assign served_tag_pop  = served_load_tag ? dut.packer.beam_select : 8'd0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            if (core_rst && tg_valid) begin
                $fdisplay(log_file, "E %0d tg_valid high in reset", cycle);
                errors = errors + 1;
            end
            if (!core_rst && $isunknown(tg_valid)) begin
                $fdisplay(log_file, "E %0d tg_valid unknown", cycle);
                errors = errors + 1;
            end
            // each field alone, because Icarus misreports $isunknown of this
            // concatenation
            if (!core_rst && tg_valid && ($isunknown(tg_data) || $isunknown(tg_last)
                                          || $isunknown(tg_length) || $isunknown(tg_beam))) begin
                $fdisplay(log_file, "E %0d tg word unknown", cycle);
                errors = errors + 1;
            end
            if (held && !core_rst && (!tg_valid || {tg_data, tg_last, tg_length, tg_beam} != held_word)) begin
                $fdisplay(log_file, "E %0d offered word changed before its transfer", cycle);
                errors = errors + 1;
            end
            // The packer's per-beam pops equal the pop of the selected beam
            // only while its select registers follow beam_select
            if (!core_rst && (dut.packer.body_select != (dut.packer.state == 2'd3 ? dut.packer.beam_select : 8'd0)
                              || dut.packer.take_select != (dut.packer.state == 2'd1 ? dut.packer.beam_select : 8'd0)
                              || !$onehot0(dut.packer.beam_select)
                              || (dut.packer.state != 2'd0 && !$onehot(dut.packer.beam_select)))) begin
                $fdisplay(log_file, "E %0d packer select registers out of step", cycle);
                errors = errors + 1;
            end
            if (!core_rst && desc_flags_wrong != 8'd0) begin
                $fdisplay(log_file, "E %0d descriptor flags differ from the count, beams %b", cycle, desc_flags_wrong);
                errors = errors + 1;
            end
            // Pops and tag load against the served beam's pop alone, as the
            // packer made them with beam_select and state
            if (!core_rst && (dut.desc_pop != served_desc_pop || dut.tag_pop != served_tag_pop
                              || dut.packer.load_tag != served_load_tag)) begin
                $fdisplay(log_file, "E %0d packer pop differs from the served beam's pop", cycle);
                errors = errors + 1;
            end
            if (!core_rst && dut.packer.state == 2'd3 && dut.packer.left == 8'd1 && served_load_tag) begin
                if (!ready_before) last_after_stall++;
                if (!ready_before && (dut.desc_valid & ~dut.packer.beam_select) != 8'd0) last_after_stall_waiting++;
            end
            if (!core_rst && dut.packer.state == 2'd3 && dut.packer.load && !served_load_tag) body_empty++;
            ready_before <= tg_ready;
            if (!core_rst && tg_valid && tg_ready)
                $fdisplay(log_file, "W %0d %0d %03x %0d %08x", cycle, tg_beam, tg_length, tg_last, tg_data);
            held      <= !core_rst && tg_valid && !tg_ready;
            held_word <= {tg_data, tg_last, tg_length, tg_beam};
        end
    end

    // ========================================================================
    // Vectors
    // ========================================================================

    string       case_path, log_path;
    integer      case_file, count, repeat_count, reset_value, ready_value;
    integer      half_value, enable_value;
    integer      flags [8];
    integer      payload [8];
    integer      sum_start [8];
    integer      win_start [8];
    logic        in_reset = 1'b0;

    task automatic drive_line(input logic events);
        core_rst        = reset_value[0];
        tg_ready        = ready_value[0];
        band_half_width = half_value[19:0];
        band_enable     = enable_value[7:0];
        for (int b = 0; b < 8; b++) begin
            sci_tag[b]              = events && flags[b][0];
            sci_marker[b]           = events && flags[b][1];
            sci_open[b]             = events && flags[b][2];
            sci_close[b]            = events && flags[b][3];
            sci_fault[b]            = events && flags[b][5];
            sci_win_mode[b]         = flags[b][4];
            sci_payload[24*b +: 24] = payload[b][23:0];
            sci_sum_start[24*b +: 24] = sum_start[b][23:0];
            sci_win_start[24*b +: 24] = win_start[b][23:0];
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("RESULT FAIL: +case and +log are needed");
            $finish;
        end
        case_file = $fopen(case_path, "r");
        log_file  = $fopen(log_path, "w");
        if (case_file == 0 || log_file == 0) begin
            $display("RESULT FAIL: cannot open the case or the log");
            $finish;
        end

        sci_tag = '0; sci_marker = '0; sci_open = '0; sci_close = '0; sci_fault = '0; sci_win_mode = '0;
        sci_payload = '0; sci_sum_start = '0; sci_win_start = '0;
        band_half_width = 20'd2830; band_enable = 8'hFF; tg_ready = 1'b1;
        repeat (6) @(negedge core_clk);
        checking = 1'b1;

        while (!$feof(case_file)) begin
            count = $fscanf(case_file, "%h %h %h %h %h", repeat_count, reset_value, ready_value,
                            half_value, enable_value);
            if (count != 5) break;
            for (int b = 0; b < 8; b++) begin
                count = $fscanf(case_file, "%h %h %h %h", flags[b], payload[b], sum_start[b], win_start[b]);
                if (count != 4) begin
                    $display("RESULT FAIL: unparsed vector line");
                    $finish;
                end
            end
            if (reset_value[0] && !in_reset) $fdisplay(log_file, "R %0d", cycle);
            in_reset = reset_value[0];
            for (int i = 0; i < repeat_count; i++) begin
                drive_line(i == 0);
                @(negedge core_clk);
            end
        end

        // drain
        core_rst = 1'b0; tg_ready = 1'b1;
        sci_tag = '0; sci_marker = '0; sci_open = '0; sci_close = '0; sci_fault = '0;
        repeat (5000) @(negedge core_clk);

        $display("INFO last words taken after a stall %0d, with another descriptor waiting %0d, body cycles without a word %0d",
                 last_after_stall, last_after_stall_waiting, body_empty);
        for (int b = 0; b < 8; b++) $fdisplay(log_file, "D %0d %08x", b, tag_drops[b]);
        $fdisplay(log_file, "END %0d errors", errors);
        $fclose(log_file);
        $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
