// ----------------------------------------------------------------------------
// rx_word_lock.sv : per-beam word lock search and lock rules
// ----------------------------------------------------------------------------

module rx_word_lock (
    input  logic            clk,
    input  logic            rst,
    input  logic            cold_rst,
    input  logic            search_enable,
    input  logic            shot_tick,
    input  logic            emit,

    input  logic            check_valid,
    input  logic [26:0]     check_survivors,
    input  logic            check_own_pass,
    input  logic            check_repeat,
    input  logic            check_idle_payload,
    input  logic            check_train_payload,
    input  logic            check_shot_same,
    input  logic            check_shot_follows,
    input  logic            check_judged,
    input  logic [1:0]      check_type,
    input  logic [23:0]     check_payload,
    input  logic            check_slipped,
    input  logic            check_idle_as_tag,
    input  logic [2:0][1:0] check_type_lane0,
    input  logic [2:0][7:0] check_shot_lane0,
    input  logic [2:0][3:0] check_shot_lane1,
    input  logic            check_idle_reachable,
    input  logic [26:0]     check_wrong_idle,
    input  logic [26:0]     check_alive,

    output logic [2:0][3:0] slip,
    output logic [2:0][1:0] skew,
    output logic [26:0]     mask,
    output logic [26:0]     clean,
    output logic [11:0]     expected_shot,
    output logic [11:0]     shot_next,
    output logic            settled,
    output logic            search_failed,
    output logic [3:0]      error_gray,

    output logic            fifo_wr_valid,
    output logic [28:0]     fifo_wr_data,
    input  logic            fifo_wr_ready
);

    localparam logic [1:0] TYPE_IDLE   = 2'd0;
    localparam logic [1:0] TYPE_LOST   = 2'd0;
    localparam logic [1:0] TYPE_TAG    = 2'd1;
    localparam logic [1:0] TYPE_MARKER = 2'd2;
    localparam logic [1:0] TYPE_TRAIN  = 2'd3;

    localparam logic [23:0] IDLE_AS_TAG = 24'h309F71;

    localparam int PASS_TO_CONFIRM = 32;
    localparam int FAILS_TO_DROP   = 4;
    localparam int REPEATS_TO_DROP = 16;

    // Shot ticks are free-running, so the first one after a MARKER can come at
    // once. Five ticks are counted to be sure four whole periods have passed.
    localparam int TICKS_TO_TIMEOUT = 5;

    // ========================================================================
    // State
    // ========================================================================

    // One-hot lock state
    logic in_idle;
    logic in_seek;
    logic in_try;
    logic in_confirm;
    logic in_locked;

    logic [26:0]     combo;
    logic [26:0]     preferred;
    logic [26:0]     near;
    logic [2:0][1:0] near_skew;
    logic [2:0][1:0] clean_skew;
    logic            take_near;
    logic            take_good;
    logic [26:0]     good_combo;
    logic            skew_due;
    logic            combo_pending;
    logic [2:0][3:0] good_slip;
    logic [2:0][1:0] good_skew;
    logic [1:0]      settle;
    logic [4:0]      pass_count;
    logic            pass_last;
    logic [3:0]      repeat_count;
    logic            repeat_last;
    logic            tick;
    logic            tick_last;
    logic            tick_clear;
    logic [2:0]      tick_count;

    logic            search_start;
    logic            search_next;
    logic            search_start_q;
    logic            search_next_q;
    logic [2:0][3:0] candidate;
    logic [2:0]      candidate_up;
    logic [2:0]      candidate_down;
    logic            candidate_next;
    logic            exhausted;
    logic            apply;

    // A new triple is applied in the cycle its candidate is loaded, from a
    // register because it loads most of the state.
    always_ff @(posedge clk or posedge rst)
        if (rst) apply <= 1'b0;
        else     apply <= in_seek & candidate_next;

    // ------------------------------------------------------------------------
    // Candidate source
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            search_start_q <= 1'b0;
            search_next_q  <= 1'b0;
        end else begin
            search_start_q <= search_start;
            search_next_q  <= search_next;
        end
    end

    rx_lock_search u_search (
        .clk             (clk),
        .rst             (rst),
        .start           (search_start_q),
        .next            (search_next_q),
        .good_slip       (good_slip),
        .candidate       (candidate),
        .candidate_up    (candidate_up),
        .candidate_down  (candidate_down),
        .candidate_next  (candidate_next),
        .exhausted       (exhausted)
    );

    // Combination encoding
    function automatic logic [2:0][1:0] skews_of(input logic [26:0] onehot);
        logic [2:0][1:0] result;
        result = '0;
        for (int k = 0; k < 27; k++)
            if (onehot[k])
                result = result | {2'(k / 9), 2'((k / 3) % 3), 2'(k % 3)};
        return result;
    endfunction

    function automatic logic [26:0] combo_of(input logic [2:0][1:0] skews);
        logic [26:0] result;
        for (int k = 0; k < 27; k++)
            result[k] = (skews == {2'(k / 9), 2'((k / 3) % 3), 2'(k % 3)});
        return result;
    endfunction

    // Lowest member of a set of combinations
    function automatic logic [26:0] lowest_of(input logic [26:0] set);
        return set & (~set + 27'd1);
    endfunction

    // ========================================================================
    // Word stage
    // ========================================================================

    // The check results are reduced against the lock state first and acted
    // on one cycle later. Words are at least two cycles apart, so the state
    // a word sees here already holds every earlier word, and each word is
    // reduced here to the few events the lock state needs. A word met while
    // the combination changes is not taken as chosen, and it cannot start
    // another change, because the new combination is judged by the next.
    logic        judged;
    logic        word_valid;
    logic        word_pass;
    logic        word_fail;
    logic        word_marker_pass;
    logic        word_next_pass;
    logic        word_const_pass;
    logic        word_forward;
    logic        word_as_tag;
    logic        word_lock;
    logic        word_try_fail;
    logic        word_try_ok;
    logic        word_try_count;
    logic        word_try_repeat;
    logic        word_conf_ok;
    logic        word_keep;
    logic [26:0] word_clean_set;
    logic [26:0] word_near_set;
    logic        word_unclean;
    logic [26:0] word_good_set;
    logic [11:0] word_shot_next;
    logic [1:0]  word_type;
    logic [23:0] word_payload;
    logic        seen_own;
    logic        word_const_bad;
    logic        last_marker;
    logic [11:0] stored_shot;

    // Settling clears at every new triple, so a judged word can be stale
    // only if the triple changed at its judge edge or during this cycle.
    // This gate and the one of the combination in use are registered from
    // the next values of their terms, to keep them one gate from the word.
    logic judge_open;
    logic chosen_q;
    logic pending_next;

    assign judged = check_valid & check_judged & judge_open;

    // A slipped constant stream can still pass its check, so a word of the
    // combination in use that passes its check but is IDLE or TRAIN with a
    // wrong payload, or IDLE read with lane 0 slipped into a
    // MARKER, drops a try, restarts the MARKER count of the combination in
    // a confirm and fails a locked word. Where every lane still holds its
    // IDLE symbol at some skew, a wrong IDLE payload is one in 16 of the
    // words that mix neighbours under wrong skews, so like a word that fails
    // its check it only moves the combination. A repeated MARKER also fails
    // a locked word, because a real link never sends one. The TAG that IDLE
    // reads with lane 0 slipped is a legal time, so a locked beam holds a
    // run of it back (see Held TAG run).
    logic        plausible;
    logic        constant;
    logic        marker;
    logic        chosen;
    logic        passed;
    logic        wrong_constant;
    logic        idle_reachable;
    logic        skew_constant;
    logic        bad_constant;
    logic        bad_marker;
    logic        in_sequence;
    logic [26:0] survivors;
    logic        skew_loaded;
    logic        skew_loaded_last;
    logic        skew_loaded_late;
    logic        skew_loaded_later;
    logic        expected_loaded;
    logic        marker_taken;

    // A word of the combination in use was built with its skews, so its own
    // check result is that of the combination. A locked beam changes no
    // skew, so every word it judges is of the combination in use.
    always_comb begin
        case (check_type)
            TYPE_IDLE:  plausible = check_idle_payload;
            TYPE_TRAIN: plausible = check_train_payload;
            default:    plausible = ~check_repeat;
        endcase
    end

    assign constant     = (check_type == TYPE_IDLE) | (check_type == TYPE_TRAIN);
    assign marker       = (check_type == TYPE_MARKER);
    assign chosen       = chosen_q;
    assign passed       = judged & chosen & check_own_pass;
    assign wrong_constant = chosen & check_own_pass & constant & ~plausible;
    assign idle_reachable = check_idle_reachable;
    assign skew_constant  = wrong_constant & idle_reachable;
    assign bad_constant   = (wrong_constant & ~idle_reachable) | (chosen & check_own_pass & check_slipped);
    assign bad_marker   = chosen & marker & ~plausible;
    assign survivors    = check_survivors;

    // Combinations that never read a wrong IDLE since the triple was
    // applied are clean. A mixed word passes its check under one wrong
    // combination in 16, so the mask alone keeps many of them, while the
    // IDLE words beside a MARKER tell them apart.
    logic [2:0]  marker_type;
    logic [26:0] clean_next;
    logic        none_alive;

    always_comb
        for (int j = 0; j < 3; j++)
            marker_type[j] = (check_type_lane0[j] == TYPE_MARKER);

    assign clean_next = clean & ~check_wrong_idle;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            clean <= '1;
        else if (apply)
            clean <= '1;
        else if (judged)
            clean <= clean_next;
    assign none_alive   = (check_alive == '0);
    assign in_sequence  = expected_loaded ? check_shot_follows : check_shot_same;
    assign shot_next    = word_shot_next;

    // A word carries the skews of two cycles before its check result, so it
    // is of the combination in use unless the skews were loaded since. The
    // skews of a change come a cycle after its combination. The
    // word check compares the shot number with the expected one and with
    // the one a MARKER in the cycle before would set.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            skew_loaded      <= 1'b0;
            judge_open       <= 1'b1;
            chosen_q         <= 1'b1;
            skew_loaded_last <= 1'b0;
            skew_loaded_late <= 1'b0;
            skew_loaded_later <= 1'b0;
            expected_loaded  <= 1'b0;
        end else begin
            skew_loaded      <= apply | combo_pending;
            judge_open       <= ~(in_seek & candidate_next) & ~apply;
            chosen_q         <= ~pending_next & ~apply & ~combo_pending & ~skew_loaded & ~skew_loaded_last;
            skew_loaded_last <= skew_loaded;
            skew_loaded_late <= skew_loaded_last;
            skew_loaded_later <= skew_loaded_late;
            expected_loaded  <= marker_taken;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid         <= 1'b0;
            word_pass          <= 1'b0;
            word_fail          <= 1'b0;
            word_marker_pass   <= 1'b0;
            word_next_pass     <= 1'b0;
            word_const_pass    <= 1'b0;
            word_forward       <= 1'b0;
            word_as_tag        <= 1'b0;
            word_const_bad     <= 1'b0;
            word_lock          <= 1'b0;
            word_unclean       <= 1'b0;
            word_try_fail      <= 1'b0;
            word_try_ok        <= 1'b0;
            word_try_count     <= 1'b0;
            word_try_repeat    <= 1'b0;
            word_conf_ok       <= 1'b0;
        end else begin
            word_valid       <= judged;
            word_pass        <= passed & ~bad_constant & ~skew_constant & ~bad_marker;
            word_fail        <= judged & (~check_own_pass | bad_constant | skew_constant | bad_marker);
            word_as_tag      <= passed & check_idle_as_tag;
            word_const_bad   <= judged & bad_constant;
            word_marker_pass <= passed & marker & ~bad_constant;
            word_next_pass   <= passed & marker & ~bad_constant & in_sequence;
            word_const_pass  <= passed & constant & plausible;
            word_forward     <= passed & ~bad_constant & ((check_type == TYPE_TAG) | (marker & ~bad_marker));
            word_lock        <= passed & marker & ~bad_constant & check_shot_same & seen_own & ~last_marker & ~skew_loaded_later;
            word_unclean     <= judged & none_alive;
            word_try_fail    <= judged & (bad_constant | none_alive);
            word_try_ok      <= judged & ~none_alive & ~bad_constant;

            // A TAG or MARKER that repeats the word before it passes at many
            // wrong slips, so it does not count toward acceptance. It fails
            // the triple only after a run of them, because a full link aimed
            // at one bin repeats TAG words for hundreds of slots.
            word_try_count   <= judged & ~none_alive & ~bad_constant & (plausible | ~chosen);
            word_try_repeat  <= judged & ~none_alive & chosen & ~constant & ~plausible;
            word_conf_ok     <= judged & ~none_alive;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            word_keep           <= 1'b0;
            word_clean_set      <= '0;
            word_near_set       <= '0;
            word_good_set       <= '0;
            word_shot_next     <= '0;
            word_type          <= '0;
            word_payload       <= '0;
        end else if (check_valid) begin
            word_keep           <= ((check_alive & combo) != '0) | combo_pending;
            word_clean_set      <= check_alive;
            word_near_set       <= check_alive & near;
            word_good_set       <= check_alive & good_combo;
            word_shot_next     <= check_payload[23:12] + 12'd1;
            word_type          <= check_type;
            word_payload       <= check_payload;
        end
    end

    // ========================================================================
    // Decision stage
    // ========================================================================

    // A shot tick never meets a decided word (see Shot ticks), so no word
    // event needs the timeout.
    logic timeout;
    logic moving;
    logic try_fail;
    logic try_done;
    logic confirm_fail;
    logic lock_now;
    logic drop;
    logic forward;
    logic searching;
    logic restart;
    logic restart_due;
    logic enable_last;
    logic run_tag;
    logic [1:0] suspect;
    logic suspect_drop;
    logic [1:0] held;
    logic held_any;

    assign timeout      = tick & tick_last;
    assign moving       = ~word_keep;
    assign pending_next = searching & moving & ~word_unclean & ~apply;
    assign try_fail     = in_try & ~restart_due & (word_try_fail | (word_try_repeat & repeat_last) | timeout);
    assign try_done     = in_try & ~restart_due & word_try_count & pass_last & ~word_unclean;
    assign confirm_fail = in_confirm & (word_unclean | timeout);
    assign searching    = (in_try & word_try_ok) | (in_confirm & word_conf_ok);

    // The MARKER that completes the lock is passed on, so the first word the
    // core sees after a lock is always the MARKER that opens a shot. A word
    // of the combination in use is kept exactly when the combination is
    // still in the mask and clean.
    assign lock_now = in_confirm & word_lock & word_keep;
    assign drop     = suspect_drop | (in_locked & timeout);
    assign forward  = lock_now | (in_locked & word_forward & ~run_tag);

    assign search_start = (in_idle & search_enable) | drop | restart;
    assign search_next  = try_fail | confirm_fail;

    // ------------------------------------------------------------------------
    // Search restart after the taps move
    // ------------------------------------------------------------------------

    // A LANE_DELAY write drops search_enable until the taps settle. A beam
    // still searching when it rises again starts over from the last good
    // alignment, because the place the search reached while the taps moved
    // means nothing. A restart seen in seek waits for the try of that
    // candidate.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            enable_last <= 1'b0;
            restart_due <= 1'b0;
        end else begin
            enable_last <= search_enable;
            restart_due <= (search_enable & ~enable_last & (in_seek | in_try)) | (restart_due & in_seek);
        end
    end

    assign restart = in_try & restart_due;

    // ------------------------------------------------------------------------
    // Preferred skew combination
    // ------------------------------------------------------------------------

    // Of the clean combinations still passing, the last good one is taken
    // if it is among them, then the lowest of those that move one lane of
    // the combination in use, and otherwise the lowest. A lane whose skew is one symbol off fails its first MARKER,
    // and only the move of that lane reads the MARKER or the word beside it
    // whole. Where the three skews moved together, two lanes move. The one
    // in use is in no clean set, because it failed the word's check or read
    // a wrong IDLE. A wrong IDLE payload leaves it in the mask, which keeps
    // a 27-bit gate off the mask path. The true combination never reads a
    // wrong IDLE, so a triple with no clean combination left is dropped as
    // if the mask were empty. The sets are registered beside the word, each
    // is reduced to its lowest member and a flag in the next cycle, and the
    // choice is made as it is applied, two cycles after the word. A word met in
    // between is not taken as chosen. The word stage still holds the word
    // then, because words are two cycles apart.
    logic [26:0]     lowest_near;
    logic [26:0]     lowest_clean;
    logic            good_any;
    logic            near_any;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            lowest_near  <= '0;
            lowest_clean <= '0;
            good_any     <= 1'b0;
            near_any     <= 1'b0;
        end else begin
            lowest_near  <= lowest_of(word_near_set);
            lowest_clean <= lowest_of(word_clean_set);
            good_any     <= (word_good_set != '0);
            near_any     <= (word_near_set != '0);
        end
    end

    assign preferred = good_any ? good_combo : near_any ? lowest_near : lowest_clean;


    // Combinations one lane away from the one in use
    function automatic logic [26:0] near_of(input logic [2:0][1:0] skews);
        logic [26:0] result;
        logic [2:0]  same;
        for (int k = 0; k < 27; k++) begin
            same      = {skews[2] == 2'(k / 9), skews[1] == 2'((k / 3) % 3), skews[0] == 2'(k % 3)};
            result[k] = (same == 3'b011) | (same == 3'b101) | (same == 3'b110);
        end
        return result;
    endfunction

    always_ff @(posedge clk or posedge rst)
        if (rst) near <= '0;
        else     near <= near_of(skew);


    // ------------------------------------------------------------------------
    // Skews of a new triple
    // ------------------------------------------------------------------------

    // On a link of IDLE words only a MARKER tells the skews apart, and a
    // MARKER that moves the combination only starts the count again. A new
    // triple therefore takes the skews that keep each lane nearest its last
    // good delay. A lane whose slip wrapped past 9 or 0 moves one skew up or
    // down, and all three move together when one would leave 0 to 2. The
    // skews are loaded two cycles after the triple, well before its first
    // judged word.
    function automatic logic [1:0] clamp_skew(input logic [2:0] value);
        if (value[2])
            return 2'd0;
        if (value > 3'd2)
            return 2'd2;
        return value[1:0];
    endfunction

    logic [2:0][2:0] raw_skew;
    logic [2:0][1:0] nearest_skew;
    logic            nearest_due;
    logic            nearest_load;
    logic            raw_low;
    logic            raw_high;
    logic            shift_up;
    logic            shift_down;

    always_comb begin
        raw_low  = 1'b0;
        raw_high = 1'b0;
        for (int l = 0; l < 3; l++) begin
            raw_low  = raw_low | (raw_skew[l] == 3'b111);
            raw_high = raw_high | (raw_skew[l] == 3'd3);
        end
        shift_up   = raw_low & ~raw_high;
        shift_down = raw_high & ~raw_low;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            nearest_due  <= 1'b0;
            nearest_load <= 1'b0;
            raw_skew     <= '0;
            nearest_skew <= '0;
        end else begin
            nearest_due  <= apply;
            nearest_load <= nearest_due;
            for (int l = 0; l < 3; l++) begin
                raw_skew[l]     <= 3'(good_skew[l]) + 3'(candidate_up[l]) - 3'(candidate_down[l]);
                nearest_skew[l] <= clamp_skew(raw_skew[l] + 3'(shift_up) - 3'(shift_down));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shot ticks
    // ------------------------------------------------------------------------

    // Each beam keeps its own copy of the side's shot tick, and the last
    // tick before the timeout is flagged in advance, so the timeout is one
    // gate from local flops. A tick that would meet a decided word is held
    // for one cycle, which is always free because words are two cycles
    // apart, so the word is decided first.
    logic tick_held;

    assign tick_clear = apply | try_done | lock_now
                      | (in_confirm & word_const_pass)
                      | (in_locked & word_next_pass);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tick       <= 1'b0;
            tick_held  <= 1'b0;
            tick_count <= '0;
            tick_last  <= 1'b0;
        end else begin
            tick      <= (shot_tick | tick_held) & ~check_valid;
            tick_held <= (shot_tick | tick_held) & check_valid;
            if (tick_clear) begin
                tick_count <= '0;
                tick_last  <= 1'b0;
            end else if (tick && tick_count != 3'(TICKS_TO_TIMEOUT)) begin
                tick_count <= tick_count + 3'd1;
                tick_last  <= (tick_count == 3'(TICKS_TO_TIMEOUT - 2));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------

    // Every judged word narrows the mask as it reaches the word stage, so
    // the word check applies it to the next word as that word registers its
    // pass bits. A new triple opens the mask a cycle late, which no judged
    // word sees, because settling starts again with it.

    // The one-hot state and the search registers are written as flat next
    // state terms of the word events, so each is a few gates deep.
    assign marker_taken = lock_now | (in_locked & word_marker_pass);

    // The pair of lane 0 and lane 1 skews is kept one-hot beside the skews,
    // for the shot number select of the MARKER count.
    logic [2:0][1:0] skew_next;
    logic [8:0]      pair_select;

    always_comb
        if (nearest_load)
            skew_next = nearest_skew;
        else if (skew_due)
            skew_next = take_good ? good_skew : take_near ? near_skew : clean_skew;
        else
            skew_next = skew;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_idle       <= 1'b1;
            in_seek       <= 1'b0;
            in_try        <= 1'b0;
            in_confirm    <= 1'b0;
            in_locked     <= 1'b0;
        end else begin
            in_idle    <= in_idle & ~search_enable;
            in_seek    <= (in_seek & ~apply) | (in_idle & search_enable) | try_fail | confirm_fail | drop | restart;
            in_try     <= apply | (in_try & ~try_fail & ~try_done & ~restart);
            in_confirm <= try_done | (in_confirm & ~confirm_fail & ~lock_now);
            in_locked  <= lock_now | (in_locked & ~drop);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slip          <= '0;
            combo         <= 27'd1;
            skew          <= '0;
            pair_select   <= 9'd1;
            near_skew     <= '0;
            clean_skew    <= '0;
            take_near     <= 1'b0;
            take_good     <= 1'b0;
            skew_due      <= 1'b0;
            mask          <= '1;
            combo_pending <= 1'b0;
            pass_count    <= '0;
            pass_last     <= 1'b0;
            repeat_count  <= '0;
            repeat_last   <= 1'b0;
            expected_shot <= '0;
        end else begin
            // New slip triple, then combination change
            combo_pending <= pending_next;
            if (apply)
                slip <= candidate;
            if (nearest_load)
                combo <= combo_of(nearest_skew);
            else if (combo_pending)
                combo <= preferred;

            // The skews of a change follow the combination by a cycle
            near_skew  <= skews_of(lowest_near);
            clean_skew <= skews_of(lowest_clean);
            take_near  <= near_any;
            take_good  <= good_any;
            skew_due   <= combo_pending;
            skew <= skew_next;
            for (int lane1 = 0; lane1 < 3; lane1++)
                for (int lane0 = 0; lane0 < 3; lane0++)
                    pair_select[3 * lane1 + lane0] <= (skew_next[1] == 2'(lane1)) & (skew_next[0] == 2'(lane0));

            if (apply)
                mask <= '1;
            else if (judged)
                mask <= survivors;

            // Words counted toward acceptance
            if (apply) begin
                pass_count <= '0;
                pass_last  <= 1'b0;
            end else if (in_try && word_try_count) begin
                pass_count <= pass_count + 5'd1;
                pass_last  <= (pass_count == 5'(PASS_TO_CONFIRM - 2));
            end

            // Repeated words in a row
            if (apply || (in_try && word_try_count)) begin
                repeat_count <= '0;
                repeat_last  <= 1'b0;
            end else if (in_try && word_try_repeat) begin
                repeat_count <= repeat_count + 4'd1;
                repeat_last  <= (repeat_count == 4'(REPEATS_TO_DROP - 2));
            end

            // Shot number that the next MARKER must carry
            if (marker_taken)
                expected_shot <= word_shot_next;
            else if (!in_locked)
                expected_shot <= stored_shot + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // MARKER count of every combination
    // ------------------------------------------------------------------------

    // Each combination keeps its own count from the words it read since
    // the triple, so a change of combination keeps what the new one saw. A
    // combination has seen a MARKER once a MARKER passed under it in
    // Confirm while it stayed in the mask and clean. The shot number lies
    // in lanes 0 and 1 only, so the last MARKER's number is kept per pair
    // of their skews and taken whatever the check said: a combination that
    // failed the MARKER is out of the mask. The number of the pair in use
    // reaches expected_shot two cycles after a MARKER or a change of skews,
    // so a MARKER straight after a MARKER never locks, and neither does the
    // first word taken as chosen after a change.
    logic [26:0]           seen;
    logic [11:0]           pair_shot [3][3];
    logic [11:0]           pair_shot_selected;

    always_comb begin
        pair_shot_selected = '0;
        for (int lane1 = 0; lane1 < 3; lane1++)
            for (int lane0 = 0; lane0 < 3; lane0++)
                if (pair_select[3 * lane1 + lane0])
                    pair_shot_selected = pair_shot_selected | pair_shot[lane1][lane0];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            seen        <= '0;
            for (int lane1 = 0; lane1 < 3; lane1++)
                for (int lane0 = 0; lane0 < 3; lane0++)
                    pair_shot[lane1][lane0] <= '0;
            seen_own    <= 1'b0;
            last_marker <= 1'b0;
            stored_shot <= '0;
        end else begin
            if (apply)
                seen <= '0;
            else if (judged && in_confirm)
                seen <= seen | (check_alive & {9{marker_type}});
            else if (word_valid && word_const_bad)
                seen <= seen & ~combo;

            for (int lane1 = 0; lane1 < 3; lane1++)
                for (int lane0 = 0; lane0 < 3; lane0++)
                    if (judged && marker_type[lane0])
                        pair_shot[lane1][lane0] <= {check_shot_lane0[lane0], check_shot_lane1[lane1]};

            if (judged)
                last_marker <= marker | bad_constant;
            seen_own    <= ((seen & combo) != '0);
            stored_shot <= pair_shot_selected;
        end
    end

    // ------------------------------------------------------------------------
    // Held TAG run
    // ------------------------------------------------------------------------

    // IDLE with lane 0 slipped by 4 or 6 bits reads as the TAG 0x309F71 in
    // every slot, which a real link can also send. A locked beam therefore
    // holds that TAG back instead of writing it. Held words and failing
    // words in a row (suspect) count toward the 4 that drop the lock, and
    // the held words are then dropped with it. A passing word of any other
    // kind ends the run. Where the run held no failing word it releases the
    // held words: their copies are written in the two entry slots that the
    // held words left free, and a third copy takes the slot of that word,
    // which then goes one cycle late (Entry). Otherwise the held words are
    // dropped as failing words, because a slipped lane 0 also fails most of
    // the words that are not IDLE. The release is seen at the word stage,
    // from the failing-word rules of a locked beam, whose words are all of
    // the combination in use.
    logic release_run;
    logic locked_pass;
    logic run_dirty;
    logic discard;

    always_comb
        case (check_type)
            TYPE_IDLE:   locked_pass = check_own_pass & check_idle_payload;
            TYPE_TRAIN:  locked_pass = check_own_pass & check_train_payload;
            TYPE_MARKER: locked_pass = check_own_pass & ~check_repeat & ~check_slipped;
            default:     locked_pass = check_own_pass & ~check_idle_as_tag;
        endcase

    assign run_tag      = in_locked & word_as_tag;
    assign suspect_drop = in_locked & (word_fail | word_as_tag) & (suspect == 2'(FAILS_TO_DROP - 1));
    assign release_run  = check_valid & held_any & ~run_dirty & locked_pass;
    assign discard      = in_locked & word_pass & ~run_tag & held_any & run_dirty;

    // A locked beam judges every word with the combination in use, and
    // held is 0 unless locked.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            held     <= '0;
            held_any <= 1'b0;
        end else if (!in_locked || drop) begin
            held     <= '0;
            held_any <= 1'b0;
        end else if (run_tag) begin
            held     <= held + 2'd1;
            held_any <= 1'b1;
        end else if (word_pass) begin
            held     <= '0;
            held_any <= 1'b0;
        end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            suspect   <= '0;
            run_dirty <= 1'b0;
        end else if (!in_locked || drop || (word_pass && !run_tag)) begin
            suspect   <= '0;
            run_dirty <= 1'b0;
        end else if (word_fail || run_tag) begin
            suspect   <= suspect + 2'd1;
            run_dirty <= run_dirty | word_fail;
        end

    // Last good alignment, taken in the cycle after the lock
    logic lock_taken;

    always_ff @(posedge clk or posedge rst)
        if (rst) lock_taken <= 1'b0;
        else     lock_taken <= lock_now;

    always_ff @(posedge clk or posedge cold_rst) begin
        if (cold_rst) begin
            good_slip  <= '0;
            good_skew  <= '0;
            good_combo <= 27'd1;
        end else if (lock_taken) begin
            good_slip  <= slip;
            good_skew  <= skew;
            good_combo <= combo;
        end
    end

    // ------------------------------------------------------------------------
    // Settling after a new slip
    // ------------------------------------------------------------------------

    // A word is judged only once all three symbols of every lane were cut
    // with the new slips. Symbols are counted from the third cycle after
    // the slips change, when the gearbox history holds no bit of the old
    // ones.
    logic [1:0] flush;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flush  <= '0;
            settle <= '0;
        end else if (apply) begin
            flush  <= '0;
            settle <= '0;
        end else if (flush != 2'd3) begin
            flush <= flush + 2'd1;
        end else if (emit && settle != 2'd3) begin
            settle <= settle + 2'd1;
        end
    end

    assign settled = (settle == 2'd3);

    // ------------------------------------------------------------------------
    // Search failure flag
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            search_failed <= 1'b0;
        else if (in_locked || in_confirm)
            search_failed <= 1'b0;
        else if (exhausted)
            search_failed <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Error count for the core
    // ------------------------------------------------------------------------

    // The Gray code is a register of its own, so the synchronizer in the
    // core never samples a decoder output that can glitch.
    logic [3:0] error_count;
    logic [3:0] error_next;
    logic [1:0] error_extra;

    assign error_next = error_count + 4'd1;

    // A dropped run counts every held word, one a cycle, so the Gray code
    // still changes one bit at a time. The count is placed beside its
    // synchronizer in the core, so it is enabled from a single register.
    logic error_inc;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            error_count <= '0;
            error_gray  <= '0;
            error_extra <= '0;
            error_inc   <= 1'b0;
        end else begin
            if (drop || discard)
                error_extra <= held;
            else if (error_extra != 2'd0)
                error_extra <= error_extra - 2'd1;

            error_inc <= (in_locked && (word_fail || suspect_drop)) || error_extra != 2'd0;
            if (error_inc) begin
                error_count <= error_next;
                error_gray  <= error_next ^ (error_next >> 1);
            end
        end
    end

    // ========================================================================
    // FIFO entry
    // ========================================================================

    // Every drop of lock writes a LOST entry after the last word, so the
    // core sees the end of a locked stream in order with its words. The
    // decision is registered before it reaches the entry, and the word it
    // refers to is still held because words are two cycles apart. The
    // FIFO's acceptance is registered to keep its full flag out of this
    // logic, so a refused write is handled one cycle late: the fault goes on
    // the next word, and a refused LOST entry is sent again before any word.
    logic        decided_lost;
    logic        decided_word;
    logic        decided_error;
    logic        fault_pending;
    logic        lost_pending;
    logic        refused;
    logic        refused_lost;
    logic        send_lost;
    logic        send_word;
    logic        send_copy;
    logic        send_late;
    logic        defer;
    logic [1:0]  copies_left;
    logic        word_late;
    logic [25:0] late_entry;
    logic        entry_valid;
    logic        entry_lost;
    logic        entry_fault;
    logic [25:0] entry;
    logic        write_fault;
    logic [1:0]  write_type;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decided_lost  <= 1'b0;
            decided_word  <= 1'b0;
            decided_error <= 1'b0;
        end else begin
            decided_lost  <= drop;
            decided_word  <= forward;
            decided_error <= in_locked & (word_fail | suspect_drop);
        end
    end

    assign send_lost = decided_lost | lost_pending;
    assign send_copy = ~send_lost & (release_run | (copies_left != 2'd0));
    assign send_late = ~send_lost & word_late;
    assign send_word = decided_word & ~send_lost & ~send_copy;
    assign defer     = decided_word & ~send_lost & send_copy;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            copies_left <= '0;
            word_late   <= 1'b0;
            late_entry  <= '0;
        end else begin
            if (send_lost)
                copies_left <= '0;
            else if (release_run)
                copies_left <= held - 2'd1;
            else if (copies_left != 2'd0)
                copies_left <= copies_left - 2'd1;
            word_late <= defer;
            if (defer)
                late_entry <= {word_type, word_payload};
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            refused      <= 1'b0;
            refused_lost <= 1'b0;
            lost_pending <= 1'b0;
        end else begin
            refused      <= fifo_wr_valid & ~fifo_wr_ready;
            refused_lost <= fifo_wr_valid & ~fifo_wr_ready & (fifo_wr_data[25:24] == TYPE_LOST);
            lost_pending <= refused_lost | (lost_pending & ~send_lost);
        end
    end

    // The entry and write registers load every cycle and only their valid
    // flags say whether they hold anything.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fault_pending <= 1'b1;
            entry_valid   <= 1'b0;
            entry_lost    <= 1'b0;
            entry_fault   <= 1'b0;
            entry         <= '0;
            fifo_wr_valid <= 1'b0;
            fifo_wr_data  <= '0;
        end else begin
            entry_valid   <= send_lost | send_word | send_copy | send_late;
            entry_lost    <= send_lost;
            entry_fault   <= send_lost | fault_pending | refused;
            entry         <= send_copy ? {TYPE_TAG, IDLE_AS_TAG} : send_late ? late_entry : {word_type, word_payload};
            fault_pending <= send_lost | (~send_word & ~send_copy & ~send_late & (fault_pending | refused | decided_error));

            // Parity is added here to keep it out of the decision cycle
            fifo_wr_valid <= entry_valid;
            fifo_wr_data  <= {~^{write_fault, write_type, entry[23:14]}, ^entry[13:0],
                              write_fault, write_type, entry[23:0]};
        end
    end

    assign write_fault = entry_fault | refused;
    assign write_type  = entry_lost ? TYPE_LOST : entry[25:24];

endmodule
