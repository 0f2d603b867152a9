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
    output logic [11:0]          direction,
    output logic                 settled
);

    // One sequencer visits the three lanes of one beam per core cycle, so
    // every lane still steps once in four cycles: direction set, MOVE high
    // for two cycles, MOVE low. The tap counts circulate in a ring whose
    // head is always the visited beam, which saves a read multiplexer.
    logic                 running;
    logic [2:0]           load_count;
    logic [1:0]           beam;
    logic [2:0][3:0][6:0] ring;
    logic [11:0]          started;
    logic [11:0]          started_last;
    logic [11:0]          lane_direction;
    logic [11:0]          visit;
    logic [11:0]          visit_lower;
    logic                 sweep_clean;

    assign direction = lane_direction;

    // ------------------------------------------------------------------------
    // Lanes of the visited beam
    // ------------------------------------------------------------------------

    logic [2:0]      stepping;
    logic [2:0]      lower;
    logic [2:0][6:0] head_next;

    // The targets are held beside the tap ring, so the compare is placed
    // with the ring and not with the register file. A LANE_DELAY write
    // reaches the sequencer one cycle later.
    logic [3:0][2:0][6:0] target_held;

    always_ff @(posedge core_clk)
        target_held <= target;

    for (genvar j = 0; j < 3; j++) begin : g_stepper
        logic [6:0] taps;
        logic [6:0] goal;

        assign taps = ring[j][0];

        always_comb
            case (beam)
                2'd0:    goal = target_held[0][j];
                2'd1:    goal = target_held[1][j];
                2'd2:    goal = target_held[2][j];
                default: goal = target_held[3][j];
            endcase

        assign stepping[j]  = (taps != goal);
        assign lower[j]     = (goal < taps);
        assign head_next[j] = stepping[j] ? taps + (lower[j] ? 7'h7f : 7'h01) : taps;
    end

    // Lanes that step now, in lane order
    assign visit       = 12'(stepping) << (3 * beam);
    assign visit_lower = 12'(stepping & lower) << (3 * beam);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The sequencer waits for the first reload after a core reset, which
    // the restart sequence always gives. Until then LOADN holds every lane
    // at tap 0.
    logic stepping_phase;

    assign stepping_phase = running & (load_count == 3'd0);

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            running        <= 1'b0;
            load_count     <= '0;
            beam           <= '0;
            loadn          <= '0;
            move           <= '0;
            lane_direction <= '0;
            started        <= '0;
            started_last   <= '0;
            sweep_clean    <= 1'b0;
            settled        <= 1'b0;
        end else if (reload) begin
            running      <= 1'b1;
            load_count   <= 3'd4;
            beam         <= '0;
            loadn        <= '0;
            move         <= '0;
            started      <= '0;
            started_last <= '0;
            sweep_clean  <= 1'b0;
            settled      <= 1'b0;
        end else if (running && load_count != 3'd0) begin
            load_count <= load_count - 3'd1;
            loadn      <= (load_count == 3'd1) ? '1 : '0;
        end else if (stepping_phase) begin
            beam         <= beam + 2'd1;
            started        <= visit;
            started_last   <= started;
            move           <= started | started_last;
            lane_direction <= (lane_direction & ~visit) | visit_lower;

            // Settled after a sweep of all four beams without a step
            if (beam == 2'd0)
                sweep_clean <= (stepping == '0);
            else
                sweep_clean <= sweep_clean & (stepping == '0);

            if (stepping != '0)
                settled <= 1'b0;
            else if (beam == 2'd3 && sweep_clean)
                settled <= 1'b1;
        end
    end

    // Tap ring, cleared by every reload, with no reset of its own
    for (genvar j = 0; j < 3; j++) begin : g_ring
        always_ff @(posedge core_clk) begin
            if (reload)
                ring[j] <= '0;
            else if (stepping_phase)
                ring[j] <= {head_next[j], ring[j][3:1]};
        end
    end

endmodule
