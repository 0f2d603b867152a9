// ----------------------------------------------------------------------------
// rx_lock_search.sv : bit slip candidate generator for word lock
// ----------------------------------------------------------------------------

module rx_lock_search (
    input  logic            clk,
    input  logic            rst,
    input  logic            start,
    input  logic            next,
    input  logic [2:0][3:0] good_slip,
    output logic [2:0][3:0] candidate,
    output logic [2:0]      candidate_up,
    output logic [2:0]      candidate_down,
    output logic            candidate_next,
    output logic            exhausted
);

    typedef enum logic [1:0] {
        PHASE_GOOD,
        PHASE_LANE,
        PHASE_COMMON,
        PHASE_ALL
    } phase_t;

    function automatic logic [3:0] add10(input logic [3:0] value, input logic [3:0] offset);
        logic [4:0] sum;
        sum = 5'(value) + 5'(offset);
        return 4'((sum >= 5'd10) ? sum - 5'd10 : sum);
    endfunction

    phase_t          phase;
    logic [1:0]      lane;
    logic [3:0]      step;
    logic [2:0][3:0] offset;
    logic            seeking;
    logic            adding;

    // ------------------------------------------------------------------------
    // Candidate for the current position
    // ------------------------------------------------------------------------

    // Skews are checked in parallel, so only the slips are stepped: the last
    // good slips, one lane at a time, a shift common to all lanes, then all
    // triples. Offsets go nearest first: +1, -1, +2, -2, +3, -3, +4, -4, +5.
    logic [3:0]      near_offset;
    logic [2:0][3:0] lane_offset;
    logic [2:0][3:0] eval_value;
    logic [2:0]      eval_up;
    logic [2:0]      eval_down;

    assign near_offset = step[0] ? 4'((step + 4'd1) >> 1) : 4'(4'd10 - (step >> 1));

    // The offsets are chosen in one cycle and added in the next, with one
    // adder per lane.
    logic [2:0][3:0] chosen_offset;

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            case (phase)
                PHASE_GOOD:   lane_offset[l] = 4'd0;
                PHASE_LANE:   lane_offset[l] = (2'(l) == lane) ? near_offset : 4'd0;
                PHASE_COMMON: lane_offset[l] = near_offset;
                default:      lane_offset[l] = offset[l];
            endcase
            eval_value[l] = add10(good_slip[l], chosen_offset[l]);

            // Offsets 6 to 9 stand for -4 to -1, so a lane wraps up past 9
            // on a small offset and down past 0 on a large one.
            eval_up[l]   = (chosen_offset[l] <= 4'd5) & (5'(good_slip[l]) + 5'(chosen_offset[l]) >= 5'd10);
            eval_down[l] = (chosen_offset[l] >= 4'd6) & (5'(good_slip[l]) + 5'(chosen_offset[l]) < 5'd10);
        end
    end

    // ------------------------------------------------------------------------
    // Position step
    // ------------------------------------------------------------------------

    // The digit limits are registered, so the step is found two cycles after
    // the position changes.
    logic [2:0]      offset_nine;
    logic            step_nine;
    logic            lane_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            offset_nine <= '0;
            step_nine   <= 1'b0;
            lane_last   <= 1'b0;
        end else begin
            for (int l = 0; l < 3; l++)
                offset_nine[l] <= (offset[l] == 4'd9);
            step_nine <= (step == 4'd9);
            lane_last <= (lane == 2'd2);
        end
    end

    phase_t          advance_phase;
    logic [1:0]      advance_lane;
    logic [3:0]      advance_step;
    logic [2:0][3:0] advance_offset;
    logic            advance_wrap;

    always_comb begin
        advance_phase  = phase;
        advance_lane   = lane;
        advance_step   = step;
        advance_offset = offset;
        advance_wrap   = 1'b0;
        case (phase)
            PHASE_GOOD: begin
                advance_phase = PHASE_LANE;
                advance_lane  = 2'd0;
                advance_step  = 4'd1;
            end
            PHASE_LANE: begin
                if (!step_nine) begin
                    advance_step = step + 4'd1;
                end else if (!lane_last) begin
                    advance_lane = lane + 2'd1;
                    advance_step = 4'd1;
                end else begin
                    advance_phase = PHASE_COMMON;
                    advance_step  = 4'd1;
                end
            end
            PHASE_COMMON: begin
                if (!step_nine) begin
                    advance_step = step + 4'd1;
                end else begin
                    advance_phase  = PHASE_ALL;
                    advance_offset = {4'd0, 4'd0, 4'd1};
                end
            end
            default: begin
                advance_offset[0] = offset_nine[0] ? 4'd0 : offset[0] + 4'd1;
                if (offset_nine[0]) begin
                    advance_offset[1] = offset_nine[1] ? 4'd0 : offset[1] + 4'd1;
                    if (offset_nine[1])
                        advance_offset[2] = offset_nine[2] ? 4'd0 : offset[2] + 4'd1;
                end
                if (&offset_nine) begin
                    advance_phase = PHASE_GOOD;
                    advance_wrap  = 1'b1;
                end
            end
        endcase
    end

    // The next position is registered every cycle. A step request comes
    // at least a dozen cycles after the position last changed, so the
    // registered copy, three cycles behind, is always current when it is
    // used.
    phase_t          next_phase;
    logic [1:0]      next_lane;
    logic [3:0]      next_step;
    logic [2:0][3:0] next_offset;
    logic            next_wrap;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            next_phase  <= PHASE_GOOD;
            next_lane   <= '0;
            next_step   <= '0;
            next_offset <= '0;
            next_wrap   <= 1'b0;
        end else begin
            next_phase  <= advance_phase;
            next_lane   <= advance_lane;
            next_step   <= advance_step;
            next_offset <= advance_offset;
            next_wrap   <= advance_wrap;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    // The candidate is loaded at the next edge
    assign candidate_next = adding & ~start & ~seeking;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase           <= PHASE_GOOD;
            lane            <= '0;
            step            <= '0;
            offset          <= '0;
            seeking         <= 1'b0;
            adding          <= 1'b0;
            chosen_offset   <= '0;
            candidate       <= '0;
            candidate_up    <= '0;
            candidate_down  <= '0;
            exhausted       <= 1'b0;
        end else begin
            exhausted       <= 1'b0;

            if (start) begin
                phase   <= PHASE_GOOD;
                seeking <= 1'b1;
            end else if (seeking) begin
                chosen_offset <= lane_offset;
                adding        <= 1'b1;
                seeking       <= 1'b0;
            end else if (adding) begin
                candidate       <= eval_value;
                candidate_up    <= eval_up;
                candidate_down  <= eval_down;
                adding          <= 1'b0;
            end else if (next) begin
                phase     <= next_phase;
                lane      <= next_lane;
                step      <= next_step;
                offset    <= next_offset;
                seeking   <= 1'b1;
                exhausted <= next_wrap;
            end
        end
    end

endmodule
