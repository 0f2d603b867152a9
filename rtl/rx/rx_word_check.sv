// ----------------------------------------------------------------------------
// rx_word_check.sv : word assembly and check of all 27 skews
// ----------------------------------------------------------------------------

module rx_word_check (
    input  logic            clk,
    input  logic            rst,
    input  logic            judge,
    input  logic [9:0]      symbol_0,
    input  logic [9:0]      symbol_1,
    // Lane 2 check bits are covered by the syndrome shares
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]      symbol_2,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0][3:0] partial_0,
    input  logic [2:0][3:0] partial_1,
    input  logic [2:0][3:0] partial_2,
    input  logic [3:0]      own_share_0,
    input  logic [3:0]      own_share_1,
    input  logic [3:0]      own_share_2,
    // Only the type and shot number bits of the skew lines are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0][9:0] line_0,
    input  logic [2:0][9:0] line_1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0]      idle_0,
    input  logic [2:0]      idle_1,
    input  logic [2:0]      idle_2,
    input  logic [2:0]      idle_type_0,
    input  logic [2:0][1:0] skew,
    input  logic            settled,
    input  logic [26:0]     mask,
    input  logic [26:0]     clean,
    input  logic [11:0]     expected_shot,
    input  logic [11:0]     shot_next,
    output logic            check_valid,
    output logic [26:0]     check_survivors,
    output logic            check_own_pass,
    output logic            check_repeat,
    output logic            check_idle_payload,
    output logic            check_train_payload,
    output logic            check_shot_same,
    output logic            check_shot_follows,
    output logic            check_judged,
    output logic [1:0]      check_type,
    output logic [23:0]     check_payload,
    output logic            check_slipped,
    output logic            check_idle_as_tag,
    output logic [2:0][1:0] check_type_lane0,
    output logic [2:0][7:0] check_shot_lane0,
    output logic [2:0][3:0] check_shot_lane1,
    output logic            check_idle_reachable,
    output logic [26:0]     check_wrong_idle,
    output logic [26:0]     check_alive
);

    localparam logic [23:0] IDLE_PAYLOAD  = 24'h139F71;
    localparam logic [23:0] TRAIN_PAYLOAD = 24'h3E973B;

    // IDLE with lane 0 slipped by 4 or 6 bits reads as this TAG, and by 5
    // bits as this MARKER. Both pass their check. No other single-lane slip
    // of IDLE or TRAIN gives a word that passes as a TAG or MARKER. The TAG
    // is also a legal time, so it is only flagged here.
    localparam logic [25:0] IDLE_AS_TAG    = {2'd1, 24'h309F71};
    localparam logic [25:0] IDLE_AS_MARKER = {2'd2, 24'h609F71};

    // Combination k has lane skews k % 3, (k / 3) % 3 and k / 9. A word
    // passes when the three syndrome shares add up to the final XOR, 0x5.
    logic [26:0] pass;

    always_comb begin
        for (int k = 0; k < 27; k++)
            pass[k] = ((partial_0[k % 3] ^ partial_1[(k / 3) % 3] ^ partial_2[k / 9]) == 4'h5);
    end

    // The combination the word was built with is judged again on its own,
    // from the share of each lane at its skew, so the lock logic needs no
    // 27-way select of the pass bits.
    logic [2:0][1:0] word_skew;
    logic            own_pass;

    assign own_pass = ((own_share_0 ^ own_share_1 ^ own_share_2) == 4'h5);

    // IDLE read at every skew
    // A combination reads a wrong IDLE when its lane 0 symbol has the IDLE
    // type but not every lane holds its IDLE symbol. Where every lane holds
    // it at some skew, no lane is slipped.
    logic [26:0] wrong_idle;

    always_comb
        for (int k = 0; k < 27; k++)
            wrong_idle[k] = idle_type_0[k % 3] & ~(idle_0[k % 3] & idle_1[(k / 3) % 3] & idle_2[k / 9]);

    // Combinations still in the mask and clean after this word, from the
    // clean set the lock logic holds when the word is judged
    logic [26:0] alive;

    assign alive = pass & mask & clean & ~wrong_idle;

    // Plausibility inputs
    // A constant stream passes its check at many wrong slips, so the lock
    // logic also asks whether an IDLE or TRAIN word carries its own payload
    // and whether a word repeats the one before it with the same skews.
    logic [25:0]     word;
    logic [25:0]     previous_word;
    logic [2:0][1:0] previous_skew;

    assign word = {symbol_0, symbol_1, symbol_2[9:4]};

    // Every beam keeps its own copy of the judge strobe, against merging,
    // because it fans out into the whole lock logic of the beam.
    (* copy_per_unit *) logic valid_q;

    assign check_valid = valid_q;

    // The symbols were selected with the skew of the previous cycle, which
    // is kept with the word. The pass bits leave narrowed by the mask that
    // the lock logic will hold when it takes the word.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_q             <= 1'b0;
            check_survivors     <= '0;
            check_own_pass      <= 1'b0;
            check_repeat        <= 1'b0;
            check_idle_payload  <= 1'b0;
            check_train_payload <= 1'b0;
            check_shot_same     <= 1'b0;
            check_shot_follows  <= 1'b0;
            check_judged        <= 1'b0;
            check_type          <= '0;
            check_payload       <= '0;
            check_slipped       <= 1'b0;
            check_idle_as_tag   <= 1'b0;
            check_type_lane0    <= '0;
            check_shot_lane0    <= '0;
            check_shot_lane1    <= '0;
            check_idle_reachable <= 1'b0;
            check_wrong_idle    <= '0;
            check_alive         <= '0;
            previous_word       <= '0;
            previous_skew       <= '0;
            word_skew           <= '0;
        end else begin
            word_skew    <= skew;
            valid_q      <= judge;
            check_judged <= settled;
            if (judge) begin
                check_survivors     <= pass & mask;
                check_own_pass      <= own_pass;
                check_repeat        <= (word == previous_word) & (word_skew == previous_skew);
                check_idle_payload  <= (word[23:0] == IDLE_PAYLOAD);
                check_train_payload <= (word[23:0] == TRAIN_PAYLOAD);
                check_shot_same     <= (word[23:12] == expected_shot);
                check_shot_follows  <= (word[23:12] == shot_next);
                check_type          <= word[25:24];
                check_payload       <= word[23:0];
                check_slipped       <= (word == IDLE_AS_MARKER);
                check_idle_as_tag   <= (word == IDLE_AS_TAG);
                check_type_lane0    <= {line_0[2][9:8], line_0[1][9:8], line_0[0][9:8]};
                check_shot_lane0    <= {line_0[2][7:0], line_0[1][7:0], line_0[0][7:0]};
                check_shot_lane1    <= {line_1[2][9:6], line_1[1][9:6], line_1[0][9:6]};
                check_idle_reachable <= (word[25:24] == 2'd0) & (idle_0 != '0) & (idle_1 != '0) & (idle_2 != '0);
                check_wrong_idle    <= wrong_idle;
                check_alive         <= alive;
                previous_word       <= word;
                previous_skew       <= word_skew;
            end
        end
    end

endmodule
