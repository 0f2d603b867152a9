// ----------------------------------------------------------------------------
// rx_side.sv : tag link receiver for the four beams of one side
// ----------------------------------------------------------------------------

module rx_side #(
    // SIDE only names the instance in reports and waveforms
    /* verilator lint_off UNUSEDPARAM */
    parameter int SIDE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                  clk_pin,
    input  logic [11:0]           data_pin,

    input  logic                  core_clk,
    input  logic                  core_rst,
    input  logic                  side_reset_req,
    input  logic [15:0]           shot_period,
    input  logic [3:0][2:0][6:0]  lane_delay,

    output logic [3:0]            word_valid,
    output logic [3:0][1:0]       word_type,
    output logic [3:0][23:0]      word_payload,
    output logic [3:0]            word_fault,
    output logic [3:0]            beam_locked,
    output logic [3:0][31:0]      link_status,
    output logic [3:0][31:0]      word_errors,
    output logic [3:0][31:0]      lock_losses,
    output logic                  side_clock_ok,
    output logic                  side_clock_gap,

    output logic                  sclk_out,
    output logic                  eclk_out
);

    // ========================================================================
    // Clocks
    // ========================================================================

    logic eclk;
    logic sclk;
    logic eclk_stop;
    logic divider_rst;
    logic iddr_rst;

    ECLKSYNCB u_eclk_sync (
        .ECLKI (clk_pin),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("2.0")
    ) u_divider (
        .CLKI    (eclk),
        .RST     (divider_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk)
    );

    assign eclk_out = eclk;
    assign sclk_out = sclk;

    // ========================================================================
    // Restart, clock watch and delay taps (core)
    // ========================================================================

    logic       side_hold;
    logic       clock_running;
    logic       delay_reload;
    logic       restart_busy;
    logic       watch_restart;
    logic       fail_restart;
    logic       restart_request;
    logic       taps_settled;
    logic       taps_ready;
    logic [11:0] delay_loadn;
    logic [11:0] delay_move;

    assign restart_request = side_reset_req | watch_restart | fail_restart;

    // ------------------------------------------------------------------------
    // Power-on reset
    // ------------------------------------------------------------------------

    // Only the core reset after configuration restarts the side and clears
    // its last good alignment. A later core reset empties the FIFOs and
    // resets the core side alone, so every beam stays locked through it.
    logic warm = 1'b0;
    logic cold_rst;

    assign cold_rst = core_rst & ~warm;

    always_ff @(posedge core_clk)
        if (!core_rst && !restart_busy)
            warm <= 1'b1;

    rx_restart_seq u_restart (
        .core_clk     (core_clk),
        .core_rst     (cold_rst),
        .request      (restart_request),
        .eclk_stop    (eclk_stop),
        .divider_rst  (divider_rst),
        .iddr_rst     (iddr_rst),
        .side_hold    (side_hold),
        .delay_reload (delay_reload),
        .busy         (restart_busy)
    );

    rx_clock_watch u_watch (
        .sclk            (sclk),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .mask            (restart_busy),
        .clock_ok        (side_clock_ok),
        .clock_running   (clock_running),
        .clock_gap       (side_clock_gap),
        .restart_request (watch_restart)
    );

    rx_delay_control u_delay (
        .core_clk  (core_clk),
        .core_rst  (cold_rst),
        .reload    (delay_reload),
        .target    (lane_delay),
        .loadn     (delay_loadn),
        .move      (delay_move),
        .settled   (taps_settled)
    );

    always_ff @(posedge core_clk or posedge cold_rst)
        if (cold_rst) taps_ready <= 1'b0;
        else          taps_ready <= taps_settled & ~restart_busy & ~delay_reload;

    // ------------------------------------------------------------------------
    // Shot tick
    // ------------------------------------------------------------------------

    logic [15:0] shot_counter;
    logic [15:0] shot_limit;
    logic        shot_tick_core;
    logic        shot_toggle;

    assign shot_limit = (shot_period < 16'd16) ? 16'd16 : shot_period;

    always_ff @(posedge core_clk or posedge cold_rst) begin
        if (cold_rst) begin
            shot_counter   <= '0;
            shot_tick_core <= 1'b0;
            shot_toggle    <= 1'b0;
        end else begin
            shot_tick_core <= 1'b0;
            if (shot_counter >= shot_limit - 16'd1) begin
                shot_counter   <= '0;
                shot_tick_core <= 1'b1;
                shot_toggle    <= ~shot_toggle;
            end else begin
                shot_counter <= shot_counter + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Restart when every beam has searched in vain
    // ------------------------------------------------------------------------

    logic [3:0] search_failed_sclk;
    logic [3:0] search_failed_seen;
    logic [2:0] fail_ticks;

    sync2 #(.WIDTH(4)) u_failed_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (search_failed_sclk),
        .q   (search_failed_seen)
    );

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            fail_ticks   <= '0;
            fail_restart <= 1'b0;
        end else begin
            fail_restart <= 1'b0;
            if (restart_busy || beam_locked != 4'b0000 || search_failed_seen != 4'b1111)
                fail_ticks <= '0;
            else if (shot_tick_core) begin
                if (fail_ticks == 3'd4) begin
                    fail_ticks   <= '0;
                    fail_restart <= 1'b1;
                end else
                    fail_ticks <= fail_ticks + 3'd1;
            end
        end
    end

    // ========================================================================
    // Capture and gearbox (sclk)
    // ========================================================================

    logic sclk_rst;
    logic sclk_cold_rst;
    logic search_enable;
    logic shot_toggle_seen;
    logic shot_toggle_last;
    logic shot_tick;

    // The last good alignment of each beam survives a side restart and is
    // cleared only at power-on, so a retrain starts next to it.
    reset_sync u_sclk_reset (.clk(sclk), .rst_in(side_hold), .rst_out(sclk_rst));
    reset_sync u_sclk_cold  (.clk(sclk), .rst_in(cold_rst),  .rst_out(sclk_cold_rst));

    sync2 u_taps_sync (.clk(sclk), .rst(sclk_rst), .d(taps_ready), .q(search_enable));
    sync2 u_shot_sync (.clk(sclk), .rst(sclk_rst), .d(shot_toggle), .q(shot_toggle_seen));

    always_ff @(posedge sclk or posedge sclk_rst) begin
        if (sclk_rst) begin
            shot_toggle_last <= 1'b0;
            shot_tick        <= 1'b0;
        end else begin
            shot_toggle_last <= shot_toggle_seen;
            shot_tick        <= shot_toggle_seen ^ shot_toggle_last;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol strobe, common to all lanes
    // ------------------------------------------------------------------------

    // Four bits arrive per cycle and a symbol is ten, so symbols are cut on
    // two cycles out of five, with 10 or 12 unread bits in the history.
    // Syndrome shares follow one cycle later and words are judged after that.
    logic [3:0] fill;
    logic [3:0] fill_next;
    logic       emit;
    logic       emit_late;
    logic       follow;
    logic       judge;

    assign fill_next = ((fill >= 4'd10) ? fill - 4'd10 : fill) + 4'd4;

    always_ff @(posedge sclk or posedge sclk_rst) begin
        if (sclk_rst) begin
            fill      <= '0;
            emit      <= 1'b0;
            emit_late <= 1'b0;
            follow    <= 1'b0;
            judge     <= 1'b0;
        end else begin
            fill      <= fill_next;
            emit      <= (fill_next >= 4'd10);
            emit_late <= (fill_next == 4'd12);
            follow    <= emit;
            judge     <= follow;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [11:0][3:0] lane_bits;
    logic [11:0][9:0] lane_symbol;
    // The word check reads no skew line of lane 2
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0][2:0][9:0] lane_line;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0][2:0] lane_idle;
    // Only the lane 0 types are read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0][2:0] lane_idle_type;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0][3:0] lane_own_share;
    logic [11:0][2:0][3:0] lane_partial;
    logic [3:0][2:0][3:0] beam_slip;
    logic [3:0][2:0][1:0] beam_skew;

    for (genvar n = 0; n < 12; n++) begin : g_lane
        (* copy_per_unit *) logic lane_loadn;
        logic                     lane_move;

        // Tap controls are registered again beside the lane, so that the
        // sequencer can be placed away from the pads. Both controls move
        // by the same cycle, and taps_settled trails the last MOVE by more.
        // LOADN is equal on every lane after a restart and is kept per lane
        // against merging.
        always_ff @(posedge core_clk or posedge cold_rst) begin
            if (cold_rst) begin
                lane_loadn <= 1'b0;
                lane_move  <= 1'b0;
            end else begin
                lane_loadn <= delay_loadn[n];
                lane_move  <= delay_move[n];
            end
        end

        rx_lane_capture u_capture (
            .data_pin        (data_pin[n]),
            .eclk            (eclk),
            .sclk            (sclk),
            .iddr_rst        (iddr_rst),
            .delay_loadn     (lane_loadn),
            .delay_move      (lane_move),
            .bits            (lane_bits[n])
        );

        rx_gearbox #(.POSITION(n % 3)) u_gearbox (
            .clk       (sclk),
            .rst       (sclk_rst),
            .bits      (lane_bits[n]),
            .emit      (emit),
            .emit_late (emit_late),
            .follow    (follow),
            .slip      (beam_slip[n / 3][n % 3]),
            .skew      (beam_skew[n / 3][n % 3]),
            .symbol    (lane_symbol[n]),
            .line      (lane_line[n]),
            .idle      (lane_idle[n]),
            .idle_type (lane_idle_type[n]),
            .partial   (lane_partial[n]),
            .own_share (lane_own_share[n])
        );
    end

    // ========================================================================
    // Beams
    // ========================================================================

    for (genvar b = 0; b < 4; b++) begin : g_beam
        logic            settled;
        logic            tick;
        logic            check_valid;
        logic [26:0]     check_survivors;
        logic [26:0]     mask;
        logic            check_own_pass;
        logic            check_repeat;
        logic            check_idle_payload;
        logic            check_train_payload;
        logic [26:0]     check_alive;
        logic [26:0]     clean;
        logic            check_shot_same;
        logic            check_shot_follows;
        logic [11:0]     expected_shot;
        logic [11:0]     shot_next;
        logic            check_judged;
        logic [1:0]      check_type;
        logic [23:0]     check_payload;
        logic            check_slipped;
        logic            check_idle_as_tag;
        logic [2:0][1:0] check_type_lane0;
        logic [2:0][7:0] check_shot_lane0;
        logic [2:0][3:0] check_shot_lane1;
        logic            check_idle_reachable;
        logic [26:0]     check_wrong_idle;
        logic [3:0]      error_gray;
        logic            fifo_wr_valid;
        logic            fifo_wr_ready;
        logic [28:0]     fifo_wr_data;
        logic            fifo_rd_valid;
        logic            fifo_rd_ready;
        logic [28:0]     fifo_rd_data;

        rx_word_check u_check (
            .clk                   (sclk),
            .rst                   (sclk_rst),
            .judge                 (judge),
            .symbol_0              (lane_symbol[3*b]),
            .symbol_1              (lane_symbol[3*b+1]),
            .symbol_2              (lane_symbol[3*b+2]),
            .partial_0             (lane_partial[3*b]),
            .partial_1             (lane_partial[3*b+1]),
            .partial_2             (lane_partial[3*b+2]),
            .own_share_0           (lane_own_share[3*b]),
            .own_share_1           (lane_own_share[3*b+1]),
            .own_share_2           (lane_own_share[3*b+2]),
            .line_0                (lane_line[3*b]),
            .line_1                (lane_line[3*b+1]),
            .idle_0                (lane_idle[3*b]),
            .idle_1                (lane_idle[3*b+1]),
            .idle_2                (lane_idle[3*b+2]),
            .idle_type_0           (lane_idle_type[3*b]),
            .skew                  (beam_skew[b]),
            .settled               (settled),
            .check_valid           (check_valid),
            .mask                  (mask),
            .clean                 (clean),
            .expected_shot         (expected_shot),
            .shot_next             (shot_next),
            .check_survivors       (check_survivors),
            .check_own_pass        (check_own_pass),
            .check_repeat          (check_repeat),
            .check_idle_payload    (check_idle_payload),
            .check_train_payload   (check_train_payload),
            .check_shot_same       (check_shot_same),
            .check_shot_follows    (check_shot_follows),
            .check_judged          (check_judged),
            .check_type            (check_type),
            .check_payload         (check_payload),
            .check_slipped         (check_slipped),
            .check_idle_as_tag     (check_idle_as_tag),
            .check_type_lane0      (check_type_lane0),
            .check_shot_lane0      (check_shot_lane0),
            .check_shot_lane1      (check_shot_lane1),
            .check_idle_reachable  (check_idle_reachable),
            .check_wrong_idle      (check_wrong_idle),
            .check_alive           (check_alive)
        );

        // The shot tick crosses the side in two hops
        always_ff @(posedge sclk or posedge sclk_rst)
            if (sclk_rst) tick <= 1'b0;
            else          tick <= shot_tick;

        rx_word_lock u_lock (
            .clk                   (sclk),
            .rst                   (sclk_rst),
            .cold_rst              (sclk_cold_rst),
            .search_enable         (search_enable),
            .shot_tick             (tick),
            .emit                  (emit),
            .check_valid           (check_valid),
            .check_survivors       (check_survivors),
            .check_own_pass        (check_own_pass),
            .check_repeat          (check_repeat),
            .check_idle_payload    (check_idle_payload),
            .check_train_payload   (check_train_payload),
            .check_shot_same       (check_shot_same),
            .check_shot_follows    (check_shot_follows),
            .check_judged          (check_judged),
            .check_type            (check_type),
            .check_payload         (check_payload),
            .check_slipped         (check_slipped),
            .check_idle_as_tag     (check_idle_as_tag),
            .check_type_lane0      (check_type_lane0),
            .check_shot_lane0      (check_shot_lane0),
            .check_shot_lane1      (check_shot_lane1),
            .check_idle_reachable  (check_idle_reachable),
            .check_wrong_idle      (check_wrong_idle),
            .check_alive           (check_alive),
            .slip                  (beam_slip[b]),
            .skew                  (beam_skew[b]),
            .mask                  (mask),
            .clean                 (clean),
            .expected_shot         (expected_shot),
            .shot_next             (shot_next),
            .settled               (settled),
            .search_failed         (search_failed_sclk[b]),
            .error_gray            (error_gray),
            .fifo_wr_valid         (fifo_wr_valid),
            .fifo_wr_data          (fifo_wr_data),
            .fifo_wr_ready         (fifo_wr_ready)
        );

        async_fifo #(.WIDTH(29)) u_fifo (
            .wr_clk   (sclk),
            .wr_rst   (sclk_rst),
            .wr_valid (fifo_wr_valid),
            .wr_ready (fifo_wr_ready),
            .wr_data  (fifo_wr_data),
            .wr_count (),
            .rd_clk   (core_clk),
            .rd_rst   (core_rst),
            .rd_valid (fifo_rd_valid),
            .rd_ready (fifo_rd_ready),
            .rd_data  (fifo_rd_data),
            .rd_count ()
        );

        rx_beam_out u_out (
            .core_clk        (core_clk),
            .core_rst        (core_rst),
            .side_hold       (side_hold),
            .clock_running   (clock_running),
            .fifo_valid      (fifo_rd_valid),
            .fifo_ready      (fifo_rd_ready),
            .fifo_data       (fifo_rd_data),
            .error_gray_sclk (error_gray),
            .slip_sclk       (beam_slip[b]),
            .skew_sclk       (beam_skew[b]),
            .word_valid      (word_valid[b]),
            .word_type       (word_type[b]),
            .word_payload    (word_payload[b]),
            .word_fault      (word_fault[b]),
            .beam_locked     (beam_locked[b]),
            .link_status     (link_status[b]),
            .word_errors     (word_errors[b]),
            .lock_losses     (lock_losses[b])
        );
    end

endmodule
