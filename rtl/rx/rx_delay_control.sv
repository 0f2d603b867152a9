// ----------------------------------------------------------------------------
// rx_delay_control.sv : DELAYF tap loading and stepping
// ----------------------------------------------------------------------------

module rx_delay_control (
    input  logic                 core_clk,
    input  logic                 core_rst,
    input  logic                 reload,
    input  logic [3:0][2:0][6:0] target,
    output logic [11:0]          loadn,
    output logic [11:0]          move,
    output logic                 settled
);

    // One sequencer visits the three lanes of one beam per core cycle, so
    // every lane is served once in four cycles. Taps only ever rise: a lane
    // below its target gets MOVE high for two cycles, and a lane above it
    // gets LOADN low for two cycles, which returns it to tap 0, and climbs
    // from there on its next visits. DIRECTION stays low, so no step depends
    // on which MOVE edge the cell takes DIRECTION from.
    //
    // The tap counts circulate in a ring whose head is always the visited
    // beam, which saves a read multiplexer.
    logic                 running;
    logic [2:0]           load_count;
    logic [1:0]           beam;
    logic [2:0][3:0][6:0] ring;
    logic [11:0]          raised;
    logic [11:0]          raised_last;
    logic [11:0]          cleared;
    logic [11:0]          cleared_last;
    logic [11:0]          visit_up;
    logic [11:0]          visit_down;
    logic                 sweep_clean;

    // ------------------------------------------------------------------------
    // Tap compare, one cycle ahead
    // ------------------------------------------------------------------------

    // The targets are held beside the tap ring, so the compare is placed
    // with the ring and not with the register file. A LANE_DELAY write
    // reaches the compare one cycle later.
    logic [3:0][2:0][6:0] target_held;

    always_ff @(posedge core_clk)
        target_held <= target;

    // The compare is made for the beam that is visited next, whose taps are
    // already in the second place of the ring, and registered. The beam
    // counter and the ring advance in every running cycle (the ring holds
    // zeros while LOADN is low), so the registered flags always belong to
    // the head.
    logic [1:0] beam_next;
    logic [2:0] below;
    logic [2:0] above;

    assign beam_next = beam + 2'd1;

    for (genvar j = 0; j < 3; j++) begin : g_compare
        logic [6:0] taps_next;
        logic [6:0] goal_next;

        assign taps_next = ring[j][1];

        always_comb
            case (beam_next)
                2'd0:    goal_next = target_held[0][j];
                2'd1:    goal_next = target_held[1][j];
                2'd2:    goal_next = target_held[2][j];
                default: goal_next = target_held[3][j];
            endcase

        always_ff @(posedge core_clk) begin
            below[j] <= (taps_next < goal_next);
            above[j] <= (taps_next > goal_next);
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The sequencer waits for the first reload after a core reset, which
    // the restart sequence always gives. Until then LOADN holds every lane
    // at tap 0.
    logic       stepping_phase;
    logic [2:0] rising;
    logic [2:0] falling;

    assign stepping_phase = running & (load_count == 3'd0);
    assign rising         = stepping_phase ? below : 3'b000;
    assign falling        = stepping_phase ? above : 3'b000;

    assign visit_up   = 12'(rising) << (3 * beam);
    assign visit_down = 12'(falling) << (3 * beam);

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            running      <= 1'b0;
            load_count   <= '0;
            beam         <= '0;
            loadn        <= '0;
            move         <= '0;
            raised       <= '0;
            raised_last  <= '0;
            cleared      <= '0;
            cleared_last <= '0;
            sweep_clean  <= 1'b0;
            settled      <= 1'b0;
        end else if (reload) begin
            running      <= 1'b1;
            load_count   <= 3'd4;
            beam         <= '0;
            loadn        <= '0;
            move         <= '0;
            raised       <= '0;
            raised_last  <= '0;
            cleared      <= '0;
            cleared_last <= '0;
            sweep_clean  <= 1'b0;
            settled      <= 1'b0;
        end else if (running) begin
            beam <= beam_next;

            if (load_count != 3'd0) begin
                load_count <= load_count - 3'd1;
                loadn      <= (load_count == 3'd1) ? '1 : '0;
            end else begin
                raised       <= visit_up;
                raised_last  <= raised;
                cleared      <= visit_down;
                cleared_last <= cleared;
                move         <= raised | raised_last;
                loadn        <= ~(cleared | cleared_last);

                // Settled after a sweep of all four beams without a step
                if (beam == 2'd0)
                    sweep_clean <= (rising | falling) == '0;
                else
                    sweep_clean <= sweep_clean & ((rising | falling) == '0);

                if ((rising | falling) != '0)
                    settled <= 1'b0;
                else if (beam == 2'd3 && sweep_clean)
                    settled <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tap ring
    // ------------------------------------------------------------------------

    // Cleared by every reload, with no reset of its own
    for (genvar j = 0; j < 3; j++) begin : g_ring
        logic [6:0] head_next;

        always_comb
            if (falling[j])
                head_next = '0;
            else if (rising[j])
                head_next = ring[j][0] + 7'd1;
            else
                head_next = ring[j][0];

        always_ff @(posedge core_clk) begin
            if (reload)
                ring[j] <= '0;
            else if (running)
                ring[j] <= {head_next, ring[j][3:1]};
        end
    end

endmodule
