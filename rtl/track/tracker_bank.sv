// ----------------------------------------------------------------------------
// tracker_bank.sv : eight ground trackers on one sequential datapath
// ----------------------------------------------------------------------------

module tracker_bank (
    input  logic             core_clk,
    input  logic             core_rst,

    input  logic             shot_tick,
    input  logic [23:0]      shot_count,
    input  logic             aligned,
    input  logic             sum_valid,
    input  logic [23:0]      sum_start,
    input  logic [23:0]      next_start,

    input  logic [1:0]       rec_valid,
    input  logic [1:0]       rec_ready,
    input  logic [1:0][31:0] rec_data,
    input  logic [1:0][2:0]  rec_beam,
    input  logic [1:0]       rec_last,

    input  logic [7:0]       track_enable,
    input  logic [31:0]      track_gains,
    input  logic [31:0]      track_gates,
    input  logic [7:0][23:0] win_start_reg,
    input  logic [7:0]       win_mode_reg,

    output logic             prior_request,
    output logic [2:0]       prior_beam,
    input  logic             prior_valid,
    input  logic [23:0]      prior_first,
    input  logic [23:0]      prior_last,
    input  logic             prior_bad,

    output logic [7:0][23:0] win_start,
    output logic [7:0]       win_mode,
    output logic [7:0][11:0] win_low,
    output logic [7:0][11:0] win_high,
    output logic [7:0]       win_seed_bad,

    output logic             record_prior_valid,
    output logic [2:0]       record_prior_beam,
    output logic [23:0]      record_prior_shot,
    output logic [23:0]      record_prior_first,
    output logic [23:0]      record_prior_last,
    output logic             record_prior_usable,

    output logic [7:0][31:0] track_status,
    output logic [7:0][31:0] track_estimate,
    output logic [7:0][31:0] track_rate,
    output logic [7:0][31:0] track_window,
    output logic [15:0]      track_late
);

    localparam logic [31:0] ESTIMATE_MAX    = 32'hFFFF_FFFF;
    localparam logic [23:0] RATE_LIMIT      = 24'h7F_FFFF;
    localparam logic [24:0] LOCKED_HALF     = 25'd16384;
    localparam logic [24:0] ACQUIRE_HALF    = 25'd327680;
    localparam logic [19:0] ACQUIRE_WIDTH   = 20'd160;
    localparam logic [20:0] ACQUIRE_SPAN    = 21'd655360;
    localparam logic [3:0]  SEARCH_LAST     = 4'd15;

    // ========================================================================
    // Step schedule
    // ========================================================================

    // Inputs are registered first, so a step starts two cycles after its tick.
    logic        tick_in;
    logic        aligned_in;
    logic        aligned_before;
    (* copy_per_unit *) logic        sum_valid_in;
    (* copy_per_unit *) logic [23:0] shot_in;
    (* copy_per_unit *) logic [23:0] sum_start_in;
    (* copy_per_unit *) logic [23:0] next_start_in;
    logic [23:0] step_shot_in;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tick_in        <= 1'b0;
            aligned_in     <= 1'b0;
            aligned_before <= 1'b0;
            sum_valid_in   <= 1'b0;
        end else begin
            tick_in        <= shot_tick;
            aligned_in     <= aligned;
            aligned_before <= aligned_in;
            sum_valid_in   <= sum_valid;
        end
        shot_in       <= shot_count;
        sum_start_in  <= sum_start;
        next_start_in <= next_start;
        step_shot_in  <= next_start - 24'd1;
    end

    logic        opening;
    logic        tick_due;
    logic        late_due;
    logic        step_due;
    logic [23:0] step_target;
    logic [23:0] history_open;
    logic [23:0] history_before;
    logic [1:0]  history_count;
    logic        open_entry;
    logic [23:0] stepped_target;
    logic        stepped_valid;

    // A counter that jumps past the step shot opens the sum unstepped, and
    // the step is then made at the opening.
    assign opening     = tick_in && sum_valid_in && sum_start_in == shot_in;
    assign tick_due    = aligned_in && ((tick_in && shot_in == step_shot_in) || !aligned_before);
    assign late_due    = opening && !(stepped_valid && stepped_target == sum_start_in);
    assign step_due    = tick_due || late_due;
    assign step_target = tick_due ? next_start_in : sum_start_in;

    logic        request;
    logic        request_record_ok;
    logic [23:0] request_record_first;
    logic        request_record_entry;
    logic [23:0] request_target;

    // Each beam has two record entries, which serve the sums in turn, so the
    // open sum and the sum before it never share one.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            history_count <= '0;
            open_entry    <= 1'b0;
            stepped_valid <= 1'b0;
            request       <= 1'b0;
        end else begin
            if (opening) begin
                history_open   <= sum_start_in;
                history_before <= history_open;
                open_entry     <= !open_entry;
                if (history_count != 2'd2) history_count <= history_count + 2'd1;
            end
            if (step_due) begin
                stepped_target <= step_target;
                stepped_valid  <= 1'b1;
            end
            request <= step_due;
        end
        request_record_ok    <= history_count == 2'd2;
        request_record_first <= history_before;
        request_record_entry <= !open_entry;
        request_target       <= step_target;
    end

    // A step due while one is under way waits for it, one deep.
    logic        step_waiting;
    logic        wait_record_ok;
    logic [23:0] wait_record_first;
    logic        wait_record_entry;
    logic [23:0] wait_target;
    logic        step_start;
    logic [23:0] start_target;
    logic        start_record_ok;
    logic [23:0] start_record_first;
    logic        start_record_entry;
    logic        busy;
    logic        busy_next;
    logic        wait_load;
    logic        waiting_next;

    // Step start and the record it reads are registered from their next
    // values, because they gate the record store and every step input.
    assign wait_load    = request && (busy || step_waiting);
    assign waiting_next = !core_rst && (wait_load || (step_waiting && !step_start));

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            step_waiting <= 1'b0;
            step_start   <= 1'b0;
        end else begin
            if (wait_load) begin
                step_waiting      <= 1'b1;
                wait_record_ok    <= request_record_ok;
                wait_record_first <= request_record_first;
                wait_record_entry <= request_record_entry;
                wait_target       <= request_target;
            end else if (step_start) begin
                step_waiting <= 1'b0;
            end
            step_start <= !busy_next && (step_due || waiting_next);
        end

        if (waiting_next) begin
            start_record_ok    <= wait_load ? request_record_ok : wait_record_ok;
            start_record_first <= wait_load ? request_record_first : wait_record_first;
            start_record_entry <= wait_load ? request_record_entry : wait_record_entry;
            start_target       <= wait_load ? request_target : wait_target;
        end else begin
            start_record_ok    <= history_count == 2'd2;
            start_record_first <= history_before;
            start_record_entry <= !open_entry;
            start_target       <= step_target;
        end
    end

    // ========================================================================
    // Record watch, one parser per side
    // ========================================================================

    logic [1:0]        parsed;
    logic [1:0][2:0]   parsed_beam;
    logic [1:0][23:0]  parsed_first;
    logic [1:0]        parsed_mode;
    logic [1:0][23:0]  parsed_start;
    logic [1:0]        parsed_ground;
    logic [1:0][19:0]  parsed_offset;

    for (genvar s = 0; s < 2; s++) begin : g_side
        logic [4:0]  word;
        logic        good;
        logic        surfaces;
        logic        transfer;
        logic [11:0] bin;

        assign transfer = rec_valid[s] && rec_ready[s];
        assign bin      = rec_data[s][31:20];

        always_ff @(posedge core_clk) begin
            parsed[s] <= 1'b0;
            if (core_rst) begin
                word <= '0;
            end else if (transfer) begin
                word <= rec_last[s] ? 5'd0 : (word == 5'd31 ? word : word + 5'd1);
                case (word)
                    5'd0: parsed_first[s] <= rec_data[s][31:8];
                    5'd1: begin
                        parsed_mode[s]  <= rec_data[s][27];
                        parsed_start[s] <= rec_data[s][23:0];
                    end
                    5'd2: good <= rec_data[s][0];
                    5'd5: surfaces <= rec_data[s][3:0] != 4'd0;
                    default: ;
                endcase
                if (rec_last[s]) begin
                    parsed[s]        <= 1'b1;
                    parsed_beam[s]   <= rec_beam[s];
                    parsed_ground[s] <= good && surfaces && word >= 5'd6;
                    // bin centre within the window, 160 or 8 tag units a bin
                    parsed_offset[s] <= parsed_mode[s] ? {5'd0, bin, 3'd4}
                                                       : {3'd0, bin, 5'd0} + {1'b0, bin, 7'd0} + 20'd80;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record store, two entries per beam
    // ------------------------------------------------------------------------

    // entry 2b + e is entry e of beam b
    logic [15:0]       stored;
    logic [15:0]       stored_ground;
    logic [15:0]       stored_mode;
    logic [15:0][24:0] stored_time;

    logic              late_ok;
    logic [23:0]       late_first;
    logic [1:0]        late;
    logic [1:0]        keep;
    logic [1:0]        entry;
    logic              pending_open;
    logic [23:0]       distance_last  [2];
    logic [23:0]       distance_start [2];
    logic [1:0]        for_open;
    logic [1:0]        for_before;
    logic [1:0][24:0]  parsed_time;
    logic [15:0]       store_enable;
    logic [15:0]       store_pending;
    logic [1:0]        pending_ground;
    logic [1:0]        pending_mode;
    logic [1:0][24:0]  pending_time;

    // A record committed in the cycle a step starts is already late for it.
    // A record of the open sum is not kept while a step that reads the same
    // entry waits to start, which only a counter jump can bring about.
    assign pending_open = (request || step_waiting) && start_record_ok && start_record_entry == open_entry;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            distance_last[s]  = late_first - parsed_first[s];
            distance_start[s] = start_record_first - parsed_first[s];
            late[s] = parsed[s] && (step_start ? start_record_ok && !distance_start[s][23]
                                               : late_ok && !distance_last[s][23]);
            for_open[s]   = history_count != 2'd0 && parsed_first[s] == history_open;
            for_before[s] = history_count == 2'd2 && parsed_first[s] == history_before;
            entry[s]      = for_open[s] ? open_entry : !open_entry;
            keep[s]       = parsed[s] && !late[s] && (for_before[s] || (for_open[s] && !pending_open));
            parsed_time[s] = {1'b0, parsed_start[s]} + {5'd0, parsed_offset[s]};
        end
        for (int i = 0; i < 16; i++)
            store_enable[i] = keep[i / 8] && parsed_beam[i / 8] == 3'(i / 2) && entry[i / 8] == i[0];
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            stored     <= '0;
            late_ok    <= 1'b0;
            track_late <= '0;
        end else begin
            if (step_start) begin
                late_ok    <= start_record_ok;
                late_first <= start_record_first;
            end

            // Beams 0 to 3 take their records from side 0 and beams 4 to 7
            // from side 1. The step empties the entries it reads, which then
            // serve the sum two ahead.
            for (int i = 0; i < 16; i++) begin
                if (store_enable[i])
                    stored[i] <= 1'b1;
                if (step_start && start_record_entry == i[0])
                    stored[i] <= 1'b0;
            end

            case (late)
                2'b00:   ;
                2'b11:   track_late <= (track_late >= 16'hFFFE) ? 16'hFFFF : track_late + 16'd2;
                default: if (track_late != 16'hFFFF) track_late <= track_late + 16'd1;
            endcase
        end
    end

    // The entry contents are written a cycle after the stored bit, so their
    // enables come from a register. A step that starts in that cycle takes
    // the pending record instead of the entry.
    always_ff @(posedge core_clk) begin
        if (core_rst)
            store_pending <= '0;
        else
            store_pending <= store_enable;
        pending_ground <= parsed_ground;
        pending_mode   <= parsed_mode;
        pending_time   <= parsed_time;

        for (int i = 0; i < 16; i++) begin
            if (store_pending[i]) begin
                stored_ground[i] <= pending_ground[i / 8];
                stored_mode[i]   <= pending_mode[i / 8];
                stored_time[i]   <= pending_time[i / 8];
            end
        end
    end

    // ========================================================================
    // Step inputs, taken when the step starts
    // ========================================================================

    logic [7:0]       step_enable;
    logic [23:0]      step_shot;
    logic [7:0]       step_ground;
    logic [7:0]       step_mode;
    logic [7:0][24:0] step_time;
    logic [7:0]       alpha;
    logic [7:0]       beta;
    logic [2:0]       lock_sums;
    logic [2:0]       coast_limit;
    logic [15:0]      gate_acquire;
    logic [15:0]      gate_locked;

    // verilator lint_off UNUSEDSIGNAL
    logic [9:0]       gains_unused;
    // verilator lint_on UNUSEDSIGNAL

    assign gains_unused = {track_gains[31:23], track_gains[19]};

    always_ff @(posedge core_clk) begin
        if (step_start) begin
            step_enable  <= track_enable;
            step_shot    <= start_target;
            alpha        <= track_gains[7:0];
            beta         <= track_gains[15:8];
            lock_sums    <= track_gains[18:16];
            coast_limit  <= track_gains[22:20];
            gate_acquire <= track_gates[15:0];
            gate_locked  <= track_gates[31:16];
            for (int b = 0; b < 8; b++) begin
                if (store_pending[2 * b + 32'(start_record_entry)]) begin
                    step_ground[b] <= start_record_ok && stored[2 * b + 32'(start_record_entry)]
                                      && pending_ground[b / 4];
                    step_mode[b]   <= pending_mode[b / 4];
                    step_time[b]   <= pending_time[b / 4];
                end else begin
                    step_ground[b] <= start_record_ok && stored[2 * b + 32'(start_record_entry)]
                                      && stored_ground[2 * b + 32'(start_record_entry)];
                    step_mode[b]   <= stored_mode[2 * b + 32'(start_record_entry)];
                    step_time[b]   <= stored_time[2 * b + 32'(start_record_entry)];
                end
            end
        end
    end

    // ========================================================================
    // Tracker state, one entry per beam
    // ========================================================================

    logic [7:0]        state_locked;
    logic [7:0][31:0]  state_estimate;
    logic [7:0][23:0]  state_rate;
    logic [7:0][2:0]   state_hits;
    logic [7:0][2:0]   state_coasts;
    logic [7:0]        state_accepted;
    logic [7:0][15:0]  state_losses;
    logic [7:0][1:0]   state_misses;
    logic [7:0][3:0]   state_searching;
    logic [7:0]        state_active;
    logic [7:0][23:0]  window_start;
    logic [7:0]        window_mode;
    logic [7:0][11:0]  window_low;
    logic [7:0][11:0]  window_high;
    logic [7:0]        window_seed_bad;

    // ========================================================================
    // Datapath, one beam at a time
    // ========================================================================

    typedef enum logic [3:0] {
        IDLE, LOAD, PREDICT, RESIDUAL, GATE, MULTIPLY, CORRECT, UPDATE,
        CENTRE, WINDOW, DIVIDE, STORE
    } step_state_t;

    step_state_t       state;
    logic [2:0]        beam;
    logic [2:0]        count;

    logic              locked;
    logic [31:0]       estimate;
    logic signed [23:0] rate;
    logic [2:0]        hits;
    logic [2:0]        coasts;
    logic [15:0]       losses;
    logic              accepted;
    logic [1:0]        misses;
    logic [3:0]        searching;
    logic              was_locked;
    logic              confirmed;
    logic              search_open;

    logic              measured;
    logic              record_mode;
    logic [24:0]       ground_time;

    logic signed [34:0] predicted;
    logic signed [35:0] residual;
    logic               in_gate;
    logic signed [33:0] residual_shift;
    logic signed [33:0] product_alpha;
    logic signed [33:0] product_beta;
    logic [7:0]         alpha_bits;
    logic [7:0]         beta_bits;

    logic signed [35:0] corrected_sum;
    logic signed [26:0] rate_sum;
    logic [31:0]        corrected;
    logic signed [23:0] rate_corrected;
    logic [31:0]        predicted_held;
    logic [31:0]        measured_held;
    logic               coast_reached;
    logic               hits_reached;
    logic               hits_follow;
    logic               lock_at_zero;
    logic               lock_at_one;

    logic               have_prior;
    logic [23:0]        seed_first;
    logic [23:0]        seed_last;
    logic               seed_bad;

    logic [23:0]        start_time;
    logic [11:0]        low;
    logic [11:0]        high;
    logic [19:0]        low_rest;
    logic [19:0]        high_rest;
    logic               low_below;
    logic               low_above;
    logic               high_below;
    logic               high_above;
    logic [3:0]         bit_index;

    assign busy       = state != IDLE;
    assign busy_next  = busy ? !(state == STORE && beam == 3'd7) : step_start;
    assign prior_beam = beam;

    // Window arithmetic
    logic signed [35:0] locked_centre;
    logic signed [26:0] locked_start;
    logic [24:0]        seed_centre;
    // verilator lint_off UNUSEDSIGNAL
    // the centre is below 2^24, so bit 24 of the start is always clear
    logic signed [25:0] acquire_start;
    // verilator lint_on UNUSEDSIGNAL
    logic [23:0]        acquire_start_held;
    logic signed [35:0] locked_centre_held;
    logic signed [25:0] low_span;
    logic signed [25:0] high_span;
    logic [19:0]        divisor;

    assign locked_centre = 36'($signed({1'b0, estimate})) + 36'(rate) + 36'(rate);
    assign locked_start  = 27'(locked_centre_held >>> 8) - 27'(LOCKED_HALF);
    assign seed_centre   = ({1'b0, seed_first} + {1'b0, seed_last}) >> 1;
    assign acquire_start = $signed({1'b0, seed_centre}) - $signed({1'b0, ACQUIRE_HALF});
    assign low_span      = $signed({2'b0, seed_first}) - $signed({2'b0, acquire_start_held});
    assign high_span     = $signed({2'b0, seed_last}) - $signed({2'b0, acquire_start_held});
    assign divisor       = ACQUIRE_WIDTH << bit_index;

    always_ff @(posedge core_clk) begin
        prior_request <= 1'b0;

        if (core_rst) begin
            state      <= IDLE;
            beam       <= '0;
            have_prior <= 1'b0;
        end else begin
            if (prior_valid) begin
                have_prior <= 1'b1;
                seed_first <= prior_first;
                seed_last  <= prior_last;
                seed_bad   <= prior_bad;
            end

            case (state)
                IDLE: begin
                    beam <= '0;
                    if (step_start) state <= LOAD;
                end

                LOAD: begin
                    locked        <= state_locked[beam];
                    estimate      <= state_estimate[beam];
                    rate          <= state_rate[beam];
                    hits          <= state_hits[beam];
                    coasts        <= state_coasts[beam];
                    losses        <= state_losses[beam];
                    misses        <= state_misses[beam];
                    searching     <= state_searching[beam];
                    measured      <= step_ground[beam];
                    record_mode   <= step_mode[beam];
                    ground_time   <= step_time[beam];
                    have_prior    <= 1'b0;
                    prior_request <= 1'b1;
                    state         <= PREDICT;
                end

                PREDICT: begin
                    predicted <= 35'($signed({1'b0, estimate})) + 35'(rate);
                    state     <= RESIDUAL;
                end

                RESIDUAL: begin
                    residual <= $signed({3'b0, ground_time, 8'd0}) - 36'(predicted);
                    state    <= GATE;
                end

                GATE: begin
                    // The products are used only inside the gate, where the
                    // residual fits 25 bits.
                    in_gate <= measured
                               && residual <= $signed({12'd0, record_mode ? gate_locked : gate_acquire, 8'd0})
                               && residual >= -$signed({12'd0, record_mode ? gate_locked : gate_acquire, 8'd0});
                    residual_shift <= 34'($signed(residual[24:0]));
                    product_alpha  <= '0;
                    product_beta   <= '0;
                    alpha_bits     <= alpha;
                    beta_bits      <= beta;
                    count          <= '0;
                    state          <= MULTIPLY;
                end

                MULTIPLY: begin
                    if (alpha_bits[0]) product_alpha <= product_alpha + residual_shift;
                    if (beta_bits[0])  product_beta  <= product_beta + residual_shift;
                    alpha_bits     <= alpha_bits >> 1;
                    beta_bits      <= beta_bits >> 1;
                    residual_shift <= residual_shift <<< 1;
                    count          <= count + 3'd1;
                    if (count == 3'd7) state <= CORRECT;
                end

                CORRECT: begin
                    corrected_sum  <= 36'(predicted) + 36'(product_alpha >>> 8);
                    rate_sum       <= 27'(rate) + 27'(product_beta >>> 8);
                    predicted_held <= predicted[34] ? '0 : (predicted[33:32] != 2'd0 ? ESTIMATE_MAX : predicted[31:0]);
                    measured_held  <= ground_time[24] ? ESTIMATE_MAX : {ground_time[23:0], 8'd0};
                    coast_reached  <= {1'b0, coasts} + 4'd1 >= {1'b0, coast_limit};
                    hits_reached   <= {1'b0, hits} + 4'd1 >= {1'b0, lock_sums};
                    hits_follow    <= hits != 3'd0 && in_gate;
                    lock_at_zero   <= lock_sums == 3'd0;
                    lock_at_one    <= lock_sums <= 3'd1;
                    state          <= UPDATE;
                end

                UPDATE: begin
                    accepted   <= 1'b0;
                    was_locked <= locked;
                    confirmed  <= locked && in_gate && record_mode;
                    if (locked) begin
                        if (in_gate) begin
                            estimate <= corrected;
                            if (record_mode) rate <= rate_corrected;
                            coasts   <= '0;
                            accepted <= 1'b1;
                        end else begin
                            estimate <= predicted_held;
                            coasts   <= coasts + 3'd1;
                            if (coast_reached) begin
                                locked <= 1'b0;
                                hits   <= '0;
                                rate   <= '0;
                                if (losses != 16'hFFFF) losses <= losses + 16'd1;
                            end
                        end
                    end else begin
                        if (!measured) begin
                            hits <= '0;
                            if (lock_at_zero) begin
                                locked <= 1'b1;
                                coasts <= '0;
                            end
                        end else if (hits_follow) begin
                            estimate <= corrected;
                            hits     <= hits + 3'd1;
                            accepted <= 1'b1;
                            if (hits_reached) begin
                                locked <= 1'b1;
                                coasts <= '0;
                            end
                        end else begin
                            estimate <= measured_held;
                            rate     <= '0;
                            hits     <= 3'd1;
                            if (lock_at_one) begin
                                locked <= 1'b1;
                                coasts <= '0;
                            end
                        end
                    end
                    state <= CENTRE;
                end

                CENTRE: begin
                    locked_centre_held <= locked_centre;

                    // the prior is waited for in both modes, so requests never overlap
                    if (have_prior) begin
                        acquire_start_held <= acquire_start[25] ? '0 : acquire_start[23:0];
                        state              <= WINDOW;
                    end
                end

                WINDOW: begin
                    // failed searches, counted on the updated mode
                    if (locked) begin
                        searching <= '0;
                        if (confirmed) misses <= '0;
                    end else if (was_locked || searching == SEARCH_LAST) begin
                        searching <= '0;
                        misses    <= misses[1] ? misses : misses + 2'd1;
                    end else begin
                        searching <= searching + 4'd1;
                    end

                    bit_index  <= 4'd11;
                    low        <= '0;
                    high       <= '0;
                    if (!locked)
                        start_time <= acquire_start_held;
                    else if (locked_start[26])
                        start_time <= '0;
                    else
                        start_time <= locked_start[25:24] != 2'd0 ? '1 : locked_start[23:0];
                    low_below  <= low_span[25];
                    low_above  <= !low_span[25] && low_span[24:0] >= {4'd0, ACQUIRE_SPAN};
                    high_below <= high_span[25];
                    high_above <= !high_span[25] && high_span[24:0] >= {4'd0, ACQUIRE_SPAN};
                    low_rest   <= low_span[19:0];
                    high_rest  <= high_span[19:0];
                    state      <= DIVIDE;
                end

                DIVIDE: begin
                    search_open <= locked || misses[1];

                    // Restoring divide by 160, one quotient bit a cycle
                    if (low_rest >= divisor) begin
                        low_rest       <= low_rest - divisor;
                        low[bit_index] <= 1'b1;
                    end
                    if (high_rest >= divisor) begin
                        high_rest       <= high_rest - divisor;
                        high[bit_index] <= 1'b1;
                    end
                    bit_index <= bit_index - 4'd1;
                    if (bit_index == 4'd0) state <= STORE;
                end

                default: begin
                    beam <= beam + 3'd1;
                    if (beam == 3'd7) state <= IDLE;
                    else              state <= LOAD;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Prior of each window, for the filter units
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (core_rst)
            record_prior_valid <= 1'b0;
        else
            record_prior_valid <= state == STORE;

        if (state == STORE) begin
            record_prior_beam   <= beam;
            record_prior_shot   <= step_shot;
            record_prior_first  <= seed_first;
            record_prior_last   <= seed_last;
            record_prior_usable <= step_enable[beam] && !seed_bad;
        end
    end

    // Clamps of the corrected estimate and rate
    always_comb begin
        if (corrected_sum < 0)
            corrected = '0;
        else if (corrected_sum[35:32] != 4'd0)
            corrected = ESTIMATE_MAX;
        else
            corrected = corrected_sum[31:0];

        if (rate_sum > $signed({3'b0, RATE_LIMIT}))
            rate_corrected = $signed(RATE_LIMIT);
        else if (rate_sum < -$signed({3'b0, RATE_LIMIT}))
            rate_corrected = -$signed(RATE_LIMIT);
        else
            rate_corrected = rate_sum[23:0];
    end

    // Window search region, clamped
    logic [11:0] low_final;
    logic [11:0] high_final;

    assign low_final  = low_below ? 12'd0 : (low_above ? 12'd4095 : low);
    assign high_final = high_below ? low_final : (high_above ? 12'd4095 : ((high < low_final) ? low_final : high));

    // ------------------------------------------------------------------------
    // State write at the end of each beam, and the fresh hold
    // ------------------------------------------------------------------------

    // The beam to store is decoded a cycle ahead, in the last divide cycle,
    // so the state enables come straight from a register.
    logic [7:0] store_select;

    always_ff @(posedge core_clk) begin
        if (core_rst)
            store_select <= '0;
        else if (state == DIVIDE && bit_index == 4'd0)
            store_select <= step_enable & (8'd1 << beam);
        else
            store_select <= '0;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            state_locked    <= '0;
            state_estimate  <= '0;
            state_rate      <= '0;
            state_hits      <= '0;
            state_coasts    <= '0;
            state_accepted  <= '0;
            state_losses    <= '0;
            state_misses    <= '0;
            state_searching <= '0;
            state_active    <= '0;
            window_start    <= '0;
            window_mode     <= '0;
            window_low      <= '0;
            window_high     <= '0;
            window_seed_bad <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (store_select[b]) begin
                    state_locked[b]    <= locked;
                    state_estimate[b]  <= estimate;
                    state_rate[b]      <= rate;
                    state_hits[b]      <= hits;
                    state_coasts[b]    <= coasts;
                    state_accepted[b]  <= accepted;
                    state_losses[b]    <= losses;
                    state_misses[b]    <= misses;
                    state_searching[b] <= searching;
                    state_active[b]    <= 1'b1;
                    window_start[b]    <= start_time;
                    window_mode[b]     <= locked;
                    window_low[b]      <= search_open ? 12'd0 : low_final;
                    window_high[b]     <= search_open ? 12'd4095 : high_final;
                    window_seed_bad[b] <= !locked && seed_bad;
                end
            end

            for (int b = 0; b < 8; b++) begin
                if (!track_enable[b]) begin
                    state_locked[b]    <= 1'b0;
                    state_estimate[b]  <= '0;
                    state_rate[b]      <= '0;
                    state_hits[b]      <= '0;
                    state_coasts[b]    <= '0;
                    state_accepted[b]  <= 1'b0;
                    state_misses[b]    <= '0;
                    state_searching[b] <= '0;
                    state_active[b]    <= 1'b0;
                    window_start[b]    <= '0;
                    window_mode[b]     <= 1'b0;
                    window_low[b]      <= '0;
                    window_high[b]     <= '0;
                    window_seed_bad[b] <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            if (track_enable[b] && state_active[b]) begin
                win_start[b]    = window_start[b];
                win_mode[b]     = window_mode[b];
                win_low[b]      = window_low[b];
                win_high[b]     = window_high[b];
                win_seed_bad[b] = window_seed_bad[b];
            end else begin
                win_start[b]    = win_start_reg[b];
                win_mode[b]     = win_mode_reg[b];
                win_low[b]      = 12'd0;
                win_high[b]     = 12'd4095;
                win_seed_bad[b] = 1'b0;
            end

            track_status[b]   = {state_losses[b], 3'd0, state_accepted[b], 1'b0, state_coasts[b],
                                 1'b0, state_hits[b], 3'd0, state_locked[b]};
            track_estimate[b] = state_estimate[b];
            track_rate[b]     = 32'(signed'(state_rate[b]));
            track_window[b]   = {7'd0, window_mode[b], window_start[b]};
        end
    end

endmodule
