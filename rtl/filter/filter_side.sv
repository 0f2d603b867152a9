// ----------------------------------------------------------------------------
// filter_side.sv : matched filter and surface search of one side
// ----------------------------------------------------------------------------

module filter_side #(
    parameter int SURFACES = 2,
    parameter int SIDE     = 0
) (
    input  logic             core_clk,
    input  logic             core_rst,

    input  logic             ro_valid,
    output logic             ro_ready,
    input  logic             ro_status,
    input  logic [11:0]      ro_index,
    input  logic [2:0]       ro_beam,
    input  logic [31:0]      ro_data,
    input  logic             ro_last,
    input  logic [23:0]      ro_search,

    output logic             fo_valid,
    input  logic             fo_ready,
    output logic             fo_status,
    output logic [11:0]      fo_index,
    output logic [2:0]       fo_beam,
    output logic [31:0]      fo_data,
    output logic             fo_last,

    output logic             rec_valid,
    input  logic             rec_ready,
    output logic [31:0]      rec_data,
    output logic [2:0]       rec_beam,
    output logic             rec_last,

    input  logic [1:0][31:0] kernel,
    input  logic [1:0][2:0]  centre,
    input  logic [1:0][15:0] min_count,
    input  logic [1:0][7:0]  min_separation,
    input  logic [1:0][23:0] bg_scale,

    output logic             tl_valid,
    output logic [12:0]      tl_address,
    input  logic             tl_done,
    input  logic [15:0]      tl_data,
    input  logic             tl_error,

    input  logic             record_prior_valid,
    input  logic [2:0]       record_prior_beam,
    input  logic [23:0]      record_prior_shot,
    input  logic [23:0]      record_prior_first,
    input  logic [23:0]      record_prior_last,
    input  logic             record_prior_usable
);

    localparam logic [12:0] MODE_OFFSET  = 13'd3328;
    localparam logic [19:0] VALUE_MAX    = 20'hFFFFF;

    typedef enum logic [3:0] {
        STATUS, TOTAL, SCALE, LEVEL, WEIGHT, MEAN, EXPONENT,
        CLASS, ADDRESS, LOOKUP, SEARCH, FLUSH, DRAIN, RECORD
    } state_t;

    state_t state;
    logic   accept;

    // ========================================================================
    // Pass-through
    // ========================================================================

    // Skid buffer, so ro_ready depends on registers alone
    logic        out_valid, skid_valid;
    logic [48:0] out_word, skid_word, in_word;
    logic        out_pop;

    assign in_word  = {ro_status, ro_index, ro_beam, ro_data, ro_last};
    // A local flop set by the reset closes the port, to keep the
    // device-wide reset net off the stream decode. It is set with the reset
    // and holds the port closed one cycle past the release.
    logic port_closed;

    always_ff @(posedge core_clk or posedge core_rst)
        if (core_rst) port_closed <= 1'b1;
        else          port_closed <= 1'b0;

    assign ro_ready = !port_closed && !skid_valid && (state == STATUS || state == SEARCH);
    assign accept   = ro_valid && ro_ready;
    assign out_pop  = out_valid && fo_ready;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            out_valid  <= 1'b0;
            out_word   <= '0;
            skid_valid <= 1'b0;
        end else if (out_pop || !out_valid) begin
            if (skid_valid) begin
                out_word   <= skid_word;
                out_valid  <= 1'b1;
                skid_valid <= 1'b0;
            end else begin
                out_word  <= in_word;
                out_valid <= accept;
            end
        end else if (accept) begin
            skid_word  <= in_word;
            skid_valid <= 1'b1;
        end
    end

    assign fo_valid = out_valid;
    assign {fo_status, fo_index, fo_beam, fo_data, fo_last} = out_word;

    // ========================================================================
    // Status words and settings
    // ========================================================================

    logic [31:0]      status_word [0:4];
    logic [2:0]       beam;
    logic [11:0]      search_low, search_high;
    logic             started;
    logic             mode;
    logic             bin_parity, table_error;

    logic [1:0][31:0] sampled_kernel;
    logic [1:0][2:0]  sampled_centre;
    logic [1:0][15:0] sampled_min_count;
    logic [1:0][7:0]  sampled_min_separation;
    logic [1:0][23:0] sampled_bg_scale;

    logic [31:0]      taps;
    logic [2:0]       tap_centre;
    logic [15:0]      count_floor;
    logic [7:0]       separation;
    logic [6:0]       weight_sum;

    logic             kernel_moved;
    logic             status_zero, status_four;
    logic             search_bin, last_bin;

    // The table checks its kernel words against the kernel inputs, so a
    // kernel written since status word 0 would pass that check unseen.
    assign kernel_moved = kernel[mode] != sampled_kernel[mode] || centre[mode] != sampled_centre[mode];

    assign status_zero = accept && ro_status && ro_index == 12'd0;
    assign status_four = accept && ro_status && ro_index == 12'd4 && started;
    assign search_bin  = accept && !ro_status && state == SEARCH;
    assign last_bin    = search_bin && ro_last;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            started <= 1'b0;
            beam    <= '0;
        end else if (status_zero) begin
            started <= 1'b1;
            beam    <= ro_beam;
        end else if (status_four) begin
            started <= 1'b0;
        end

        if (accept && ro_status && ro_index == 12'd1)
            mode <= ro_data[27];

        if (status_zero) begin
            search_low             <= ro_search[11:0];
            search_high            <= ro_search[23:12];
            sampled_kernel         <= kernel;
            sampled_centre         <= centre;
            sampled_min_count      <= min_count;
            sampled_min_separation <= min_separation;
            sampled_bg_scale       <= bg_scale;
        end

        if (state == TOTAL) begin
            taps        <= sampled_kernel[mode];
            tap_centre  <= sampled_centre[mode];
            count_floor <= sampled_min_count[mode];
            separation  <= sampled_min_separation[mode];
        end
        if (state == SCALE) begin
            weight_sum <= 7'(taps[3:0]) + 7'(taps[7:4]) + 7'(taps[11:8]) + 7'(taps[15:12])
                        + 7'(taps[19:16]) + 7'(taps[23:20]) + 7'(taps[27:24]) + 7'(taps[31:28]);
        end

        if (status_zero) begin
            bin_parity  <= 1'b0;
            table_error <= 1'b0;
        end else begin
            if (search_bin && ro_data[16])
                bin_parity <= 1'b1;
            if (state == LOOKUP && tl_done && (tl_error || kernel_moved))
                table_error <= 1'b1;
        end
    end

    // ========================================================================
    // Terrain priors of the last three steps, per beam
    // ========================================================================

    // The bus comes from the tracker bank in the middle of the die, so it is
    // registered again here before any decode.
    logic        prior_in_valid;
    logic [2:0]  prior_in_beam;
    logic [23:0] prior_in_shot;
    logic [23:0] prior_in_first;
    logic [23:0] prior_in_last;
    logic        prior_in_usable;

    always_ff @(posedge core_clk) begin
        if (core_rst)
            prior_in_valid <= 1'b0;
        else
            prior_in_valid <= record_prior_valid;
        prior_in_beam   <= record_prior_beam;
        prior_in_shot   <= record_prior_shot;
        prior_in_first  <= record_prior_first;
        prior_in_last   <= record_prior_last;
        prior_in_usable <= record_prior_usable;
    end

    // Distributed RAM at {beam, slot}, three slots a beam used in turn. The
    // usable bits stay in flip-flops, so a core reset clears them.
    logic [71:0] prior_table  [0:15];
    logic [1:0]  write_slot   [0:3];
    logic [2:0]  slot_usable  [0:3];
    logic        table_write;
    logic [1:0]  table_slot;

    assign table_write = prior_in_valid && prior_in_beam[2] == 1'(SIDE);
    assign table_slot  = write_slot[prior_in_beam[1:0]];

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            for (int b = 0; b < 4; b++) begin
                write_slot[b]  <= '0;
                slot_usable[b] <= '0;
            end
        end else if (table_write) begin
            prior_table[{prior_in_beam[1:0], table_slot}] <= {prior_in_shot, prior_in_first, prior_in_last};
            write_slot[prior_in_beam[1:0]]               <= (table_slot == 2'd2) ? 2'd0 : table_slot + 2'd1;
            slot_usable[prior_in_beam[1:0]][table_slot]  <= prior_in_usable;
        end
    end

    // Lookup by the sum's first shot, one slot a cycle, oldest first from
    // TOTAL. A post overwrites the oldest slot of its beam, so it never
    // reaches a slot that the lookup has still to read.
    logic [1:0]         read_slot;
    logic [1:0]         read_next;
    logic [1:0]         reads_left;
    logic               read_enable;
    logic [71:0]        read_entry;
    logic               read_usable;
    logic               prior_usable;
    logic signed [24:0] prior_before;
    logic [23:0]        prior_last;

    assign read_slot   = (state == TOTAL) ? write_slot[beam[1:0]] : read_next;
    assign read_enable = state == TOTAL || reads_left != 2'd0;
    assign read_entry  = prior_table[{beam[1:0], read_slot}];
    assign read_usable = slot_usable[beam[1:0]][read_slot];

    always_ff @(posedge core_clk) begin
        if (core_rst)
            reads_left <= '0;
        else if (state == TOTAL)
            reads_left <= 2'd2;
        else if (reads_left != 2'd0)
            reads_left <= reads_left - 2'd1;
        read_next <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;

        // Newest match wins. The bin width comes off the prior's first here,
        // so a bin that starts at or below prior_before ends before the prior.
        if (state == TOTAL)
            prior_usable <= 1'b0;
        if (read_enable && read_usable && read_entry[71:48] == status_word[0][31:8]) begin
            prior_usable <= 1'b1;
            prior_before <= $signed({1'b0, read_entry[47:24]}) - (mode ? 25'sd8 : 25'sd160);
            prior_last   <= read_entry[23:0];
        end
    end

    // ========================================================================
    // Background level and table address
    // ========================================================================

    // Shift-add multiplier, one multiplier bit a cycle, least significant
    // first. A product of k steps ends up in product[59-(24-k) : 24-k].
    logic [32:0] multiplicand;
    logic [23:0] multiplier;
    logic [59:0] product;
    logic [4:0]  steps;
    logic [35:0] partial;

    assign partial = product[59:24] + (multiplier[0] ? 36'(multiplicand) : 36'd0);

    logic [36:0] level;
    logic        level_large;
    logic [22:0] scaled_mean;
    logic [15:0] mean16;
    logic [4:0]  mean_length;
    logic [7:0]  mean_class;
    logic [3:0]  bins_class;
    logic [2:0]  flush_length;
    logic [15:0] threshold;

    assign level       = product[56:20];
    assign scaled_mean = product[16 + 4 +: 23];

    function automatic logic [4:0] bit_length16(input logic [15:0] value);
        bit_length16 = '0;
        for (int b = 0; b < 16; b++)
            if (value[b])
                bit_length16 = 5'(b + 1);
    endfunction

    function automatic logic [3:0] bit_length12(input logic [11:0] value);
        bit_length12 = '0;
        for (int b = 0; b < 12; b++)
            if (value[b])
                bit_length12 = 4'(b + 1);
    endfunction

    // mean class from the registered mean16 and its bit length
    logic [3:0] mean_exponent;
    logic [4:0] mean_top;

    assign mean_exponent = 4'(mean_length - 5'd5);
    assign mean_top      = 5'(mean16 >> mean_exponent);

    always_ff @(posedge core_clk) begin
        case (state)
            TOTAL: begin
                multiplicand <= status_word[3] + 33'(status_word[4]);
                multiplier   <= sampled_bg_scale[mode];
                product      <= '0;
                steps        <= 5'd24;
                bins_class   <= (search_high >= search_low) ? bit_length12(search_high - search_low) : 4'd0;
            end
            SCALE, WEIGHT: begin
                product    <= {partial, product[23:0]} >> 1;
                multiplier <= multiplier >> 1;
                steps      <= steps - 5'd1;
            end
            LEVEL: begin
                level_large  <= |level[36:20];
                multiplicand <= {13'd0, level[19:0]};
                multiplier   <= {17'd0, weight_sum};
                product      <= '0;
                steps        <= 5'd8;
            end
            MEAN: begin
                if (weight_sum == '0)
                    mean16 <= '0;
                else if (level_large || |scaled_mean[22:16])
                    mean16 <= 16'hFFFF;
                else
                    mean16 <= scaled_mean[15:0];
            end
            default: ;
        endcase

        if (state == EXPONENT)
            mean_length <= bit_length16(mean16);
        if (state == CLASS)
            mean_class <= (mean16 < 16'd32) ? mean16[7:0] : {mean_exponent, 4'd0} + 8'(mean_top);

        if (state == LEVEL)
            flush_length <= 3'd7 - tap_centre;

        if (state == LOOKUP && tl_done)
            threshold <= (tl_data > count_floor) ? tl_data : count_floor;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tl_valid   <= 1'b0;
            tl_address <= '0;
        end else begin
            tl_valid <= (state == ADDRESS);
            if (state == ADDRESS)
                tl_address <= (mode ? MODE_OFFSET : 13'd0) + {1'b0, bins_class, mean_class};
        end
    end

    // ========================================================================
    // Matched filter
    // ========================================================================

    // window[k] holds sample n - k, tap j weighs sample n - 7 + j
    logic        sample_valid;
    logic [12:0] sample_bin;
    logic [15:0] window [0:7];
    logic [12:0] p0_index;
    logic        p0_valid;
    logic [2:0]  flush_left;

    assign sample_valid = search_bin || state == FLUSH;

    // Sample n of the filter makes output bin n + centre - 7, so the count
    // starts below zero and carries the bin itself through the pipeline.
    always_ff @(posedge core_clk) begin
        if (status_zero) begin
            for (int k = 0; k < 8; k++)
                window[k] <= '0;
        end else if (sample_valid) begin
            window[0] <= (state == FLUSH) ? 16'd0 : ro_data[15:0];
            for (int k = 1; k < 8; k++)
                window[k] <= window[k - 1];
        end

        if (state == LEVEL)
            sample_bin <= 13'(tap_centre) - 13'd7;
        else if (sample_valid)
            sample_bin <= sample_bin + 13'd1;
        p0_index <= sample_bin;

        if (last_bin)
            flush_left <= flush_length;
        else if (state == FLUSH)
            flush_left <= flush_left - 3'd1;
    end

    logic        p1_valid, p2_valid, p3_valid, p4_valid, p5_valid;
    logic [12:0] p1_index, p2_index, p3_index, p4_index;
    logic [19:0] product_tap [0:7];
    logic [20:0] sum_pair [0:3];
    logic [21:0] sum_quad [0:1];
    logic [19:0] p4_value;

    always_ff @(posedge core_clk) begin
        if (core_rst || status_zero) begin
            p0_valid <= 1'b0;
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
        end else begin
            p0_valid <= sample_valid;
            p1_valid <= p0_valid;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
        end
        p1_index <= p0_index;
        p2_index <= p1_index;
        p3_index <= p2_index;
        p4_index <= p3_index;

        for (int j = 0; j < 8; j++)
            product_tap[j] <= 20'(taps[4*j +: 4]) * 20'(window[7 - j]);
        for (int m = 0; m < 4; m++)
            sum_pair[m] <= 21'(product_tap[2*m]) + 21'(product_tap[2*m + 1]);
        for (int m = 0; m < 2; m++)
            sum_quad[m] <= 22'(sum_pair[2*m]) + 22'(sum_pair[2*m + 1]);
    end

    // sum and saturation
    logic [22:0] sum_all;

    assign sum_all = 23'(sum_quad[0]) + 23'(sum_quad[1]);

    always_ff @(posedge core_clk) begin
        p4_value <= (|sum_all[22:20]) ? VALUE_MAX : sum_all[19:0];
    end

    // ========================================================================
    // Surface search
    // ========================================================================

    logic        p5_above, p5_inside, p5_high;
    logic [11:0] p5_bin;
    logic [19:0] p5_value;
    logic        p4_low, p4_high;
    logic        low_passed, high_passed;

    // Valid bins arrive in steps of one from below zero, so the region
    // test needs only the equalities with low and high.
    assign p4_low  = p4_index == {1'b0, search_low};
    assign p4_high = p4_index == {1'b0, search_high};

    always_ff @(posedge core_clk) begin
        if (core_rst || status_zero) begin
            p5_valid    <= 1'b0;
            low_passed  <= 1'b0;
            high_passed <= 1'b0;
        end else begin
            p5_valid <= p4_valid;
            if (p4_valid && p4_low)
                low_passed <= 1'b1;
            if (p4_valid && p4_high)
                high_passed <= 1'b1;
        end
        p5_above  <= p4_value >= 20'(threshold);
        p5_inside <= (p4_low || low_passed) && !high_passed;
        p5_high   <= p4_high;
        p5_bin    <= p4_index[11:0];
        p5_value  <= p4_value;
    end

    // Open group, closed after separation bins below threshold or at high
    logic        open;
    logic [7:0]  below_left;
    logic [11:0] peak_bin;
    logic [19:0] peak_value;
    logic        new_peak;
    logic [11:0] next_bin;
    logic [19:0] next_value;
    logic        close_valid;
    logic [11:0] close_bin;
    logic [19:0] close_value;

    assign new_peak   = !open || p5_value > peak_value;
    assign next_bin   = new_peak ? p5_bin : peak_bin;
    assign next_value = new_peak ? p5_value : peak_value;

    always_ff @(posedge core_clk) begin
        if (core_rst || status_zero) begin
            open        <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            close_valid <= 1'b0;
            if (p5_valid && p5_inside) begin
                if (p5_above) begin
                    peak_bin   <= next_bin;
                    peak_value <= next_value;
                    below_left <= separation;
                    open       <= !p5_high;
                    if (p5_high) begin
                        close_valid <= 1'b1;
                        close_bin   <= next_bin;
                        close_value <= next_value;
                    end
                end else if (open) begin
                    if (below_left <= 8'd1 || p5_high) begin
                        open        <= 1'b0;
                        close_valid <= 1'b1;
                        close_bin   <= peak_bin;
                        close_value <= peak_value;
                    end else begin
                        below_left <= below_left - 8'd1;
                    end
                end
            end
        end
    end

    // Kept groups: first, last and, for three surfaces, the best between
    logic        have_first, have_last, have_middle;
    logic [11:0] first_bin, last_bin_kept, middle_bin;
    logic [19:0] first_value, last_value, middle_value;

    always_ff @(posedge core_clk) begin
        if (core_rst || status_zero) begin
            have_first  <= 1'b0;
            have_last   <= 1'b0;
            have_middle <= 1'b0;
        end else if (close_valid) begin
            if (!have_first) begin
                have_first  <= 1'b1;
                first_bin   <= close_bin;
                first_value <= close_value;
            end else begin
                if (SURFACES == 3 && have_last && (!have_middle || last_value > middle_value)) begin
                    have_middle  <= 1'b1;
                    middle_bin   <= last_bin_kept;
                    middle_value <= last_value;
                end
                have_last     <= 1'b1;
                last_bin_kept <= close_bin;
                last_value    <= close_value;
            end
        end
    end

    // ========================================================================
    // Ground outside the prior
    // ========================================================================

    // Three stages behind the kept groups, so the record waits for them
    logic [11:0] ground_bin;
    logic [19:0] ground_offset;
    logic        offset_found;
    logic [25:0] ground_low;
    logic        edges_found;
    logic        outside_prior;
    logic [2:0]  outside_pending;

    assign ground_bin = have_last ? last_bin_kept : first_bin;

    // Status word 1 holds the window start until the record is loaded
    always_ff @(posedge core_clk) begin
        ground_offset <= mode ? 20'({ground_bin, 3'd0}) : 20'({ground_bin, 7'd0}) + 20'({ground_bin, 5'd0});
        offset_found  <= have_first;
        ground_low    <= 26'(status_word[1][23:0]) + 26'(ground_offset);
        edges_found   <= offset_found;
        outside_prior <= edges_found && prior_usable
                         && ($signed({1'b0, ground_low}) <= 27'(prior_before) || ground_low > 26'(prior_last));

        if (core_rst)
            outside_pending <= '0;
        else
            outside_pending <= {outside_pending[1:0], close_valid};
    end

    // ========================================================================
    // Record
    // ========================================================================

    // The status words shift in as they arrive and leave as the first five
    // record words, with word 5 and the surfaces fed in behind them, so the
    // record needs no copy of its own.
    logic [31:0] record_tail [0:3];
    logic [1:0]  tail_index;
    logic [3:0]  record_left;
    logic [3:0]  found;
    logic        pipeline_busy;
    logic        record_start;
    logic        record_pop;
    logic        status_shift;

    function automatic logic [31:0] surface_word(input logic [11:0] bin, input logic [19:0] value);
        return {bin, value};
    endfunction

    always_comb begin
        for (int w = 0; w < 4; w++)
            record_tail[w] = '0;

        found = '0;
        if (SURFACES == 1) begin
            found          = {3'd0, have_first};
            record_tail[1] = have_last ? surface_word(last_bin_kept, last_value)
                                       : surface_word(first_bin, first_value);
        end else begin
            found                 = 4'(have_first) + 4'(have_middle) + 4'(have_last);
            record_tail[1]        = surface_word(first_bin, first_value);
            record_tail[SURFACES] = surface_word(last_bin_kept, last_value);
            if (SURFACES == 3)
                record_tail[2] = have_middle ? surface_word(middle_bin, middle_value)
                                             : surface_word(last_bin_kept, last_value);
        end
        record_tail[0] = {4'd0, search_high, search_low, found};
    end

    assign pipeline_busy = p0_valid || p1_valid || p2_valid || p3_valid || p4_valid || p5_valid || close_valid
                           || outside_pending != 3'd0;
    assign record_start  = state == DRAIN && !pipeline_busy && !out_valid && !skid_valid;
    assign record_pop    = rec_valid && rec_ready;
    assign status_shift  = accept && ro_status && ro_index < 12'd5;

    always_ff @(posedge core_clk) begin
        if (core_rst)
            rec_valid <= 1'b0;
        else if (record_start)
            rec_valid <= 1'b1;
        else if (record_pop && record_left == 4'd1)
            rec_valid <= 1'b0;

        if (core_rst)
            record_left <= '0;
        else if (record_start)
            record_left <= 4'd6 + found;
        else if (record_pop)
            record_left <= record_left - 4'd1;

        if (record_start)
            tail_index <= '0;
        else if (record_pop)
            tail_index <= tail_index + 2'd1;

        if (status_shift || record_pop) begin
            for (int w = 0; w < 4; w++)
                status_word[w] <= status_word[w + 1];
            status_word[4] <= status_shift ? ro_data : record_tail[tail_index];
        end

        // Final flags, once every stage behind the search has settled
        if (record_start) begin
            status_word[2][0]  <= status_word[2][0] && !bin_parity && !table_error;
            status_word[2][4]  <= status_word[2][4] || bin_parity;
            status_word[2][10] <= status_word[2][10] || table_error;
            status_word[2][12] <= status_word[2][12] || outside_prior;
        end
    end

    assign rec_data = status_word[0];
    assign rec_beam = beam;
    assign rec_last = record_left == 4'd1;

    // ========================================================================
    // Sequence
    // ========================================================================

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            state <= STATUS;
        end else begin
            case (state)
                STATUS:        if (status_four) state <= TOTAL;
                TOTAL:         state <= SCALE;
                SCALE:         if (steps == 5'd1) state <= LEVEL;
                LEVEL:         state <= WEIGHT;
                WEIGHT:        if (steps == 5'd1) state <= MEAN;
                MEAN:          state <= EXPONENT;
                EXPONENT:      state <= CLASS;
                CLASS:         state <= ADDRESS;
                ADDRESS:       state <= LOOKUP;
                LOOKUP:        if (tl_done) state <= SEARCH;
                SEARCH: begin
                    if (status_zero)
                        state <= STATUS;
                    else if (last_bin && flush_length == 3'd0)
                        state <= DRAIN;
                    else if (last_bin)
                        state <= FLUSH;
                end
                FLUSH:         if (flush_left == 3'd1) state <= DRAIN;
                DRAIN:         if (record_start) state <= RECORD;
                RECORD:        if (record_pop && record_left == 4'd1) state <= STATUS;
                default:       state <= STATUS;
            endcase
        end
    end

endmodule
