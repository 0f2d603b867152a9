// ----------------------------------------------------------------------------
// rx_beam_out.sv : per-beam core-side word output and counters
// ----------------------------------------------------------------------------

module rx_beam_out (
    input  logic            core_clk,
    input  logic            core_rst,
    input  logic            side_hold,
    input  logic            clock_running,

    input  logic            fifo_valid,
    output logic            fifo_ready,
    input  logic [28:0]     fifo_data,

    input  logic [3:0]      error_gray_sclk,
    input  logic [2:0][3:0] slip_sclk,
    input  logic [2:0][1:0] skew_sclk,

    output logic            word_valid,
    output logic [1:0]      word_type,
    output logic [23:0]     word_payload,
    output logic            word_fault,
    output logic            beam_locked,
    output logic [31:0]     link_status,
    output logic [31:0]     word_errors,
    output logic [31:0]     lock_losses
);

    localparam logic [1:0] TYPE_LOST   = 2'd0;
    localparam logic [1:0] TYPE_MARKER = 2'd2;

    // ========================================================================
    // Words and lock
    // ========================================================================

    // The EBR output is slow, so it is registered before the parity check.
    logic        entry_valid;
    logic [28:0] entry;
    logic        parity_ok;
    logic        accept;
    logic        lost;
    logic        marker;
    logic        present;

    assign fifo_ready = 1'b1;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            entry_valid <= 1'b0;
            entry       <= '0;
        end else begin
            entry_valid <= fifo_valid;
            if (fifo_valid)
                entry <= fifo_data;
        end
    end

    assign parity_ok = ~(^{entry[27], entry[13:0]}) & (^{entry[28], entry[26:14]});

    // ------------------------------------------------------------------------
    // Stream gate
    // ------------------------------------------------------------------------

    // Once the clock watch sees the side clock stop, the rest of the stream
    // is thrown away. A side restart always follows and empties the FIFO,
    // which opens the gate again.
    logic running_last;
    logic discard;
    logic closed;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            running_last <= 1'b0;
            discard      <= 1'b0;
        end else begin
            running_last <= clock_running;
            if (side_hold)
                discard <= 1'b0;
            else if (running_last && !clock_running)
                discard <= 1'b1;
        end
    end

    assign closed = side_hold | discard | (running_last & ~clock_running);
    assign accept = entry_valid & parity_ok & ~closed;
    assign lost   = (entry[25:24] == TYPE_LOST);
    assign marker = (entry[25:24] == TYPE_MARKER);

    // A core reset empties the FIFO but leaves the sclk side locked, so the
    // stream can resume in mid-shot. TAG words are dropped until a MARKER
    // raises beam_locked again.
    assign present = accept & ~lost & (beam_locked | marker);

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    // beam_locked is set with the first word of a locked stream and cleared
    // by the LOST entry behind its last word, so the two are never out of
    // order. An entry that fails its parity is not passed on and changes no
    // lock state, and the next word carries the fault.
    logic fault_pending;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            word_valid    <= 1'b0;
            word_type     <= '0;
            word_payload  <= '0;
            word_fault    <= 1'b0;
            beam_locked   <= 1'b0;
            fault_pending <= 1'b1;
        end else begin
            word_valid <= present;

            if (closed)
                beam_locked <= 1'b0;
            else if (accept && (lost || marker))
                beam_locked <= ~lost;

            if (present) begin
                word_type     <= entry[25:24];
                word_payload  <= entry[23:0];
                word_fault    <= entry[26] | fault_pending;
                fault_pending <= 1'b0;
            end else if (closed || (entry_valid && (!parity_ok || lost)) || accept) begin
                fault_pending <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Status from sclk
    // ========================================================================

    // Slip and skew only change while the beam searches, long before the
    // MARKER that raises beam_locked has crossed the FIFO.
    logic [17:0] status_seen;
    logic [3:0]  error_seen;
    logic [3:0]  error_bin;
    logic [3:0]  error_last;
    logic [3:0]  error_delta;
    logic        locked_last;

    sync2 #(.WIDTH(18)) u_status_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   ({skew_sclk, slip_sclk}),
        .q   (status_seen)
    );

    sync2 #(.WIDTH(4)) u_error_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (error_gray_sclk),
        .q   (error_seen)
    );

    gray_to_bin #(.WIDTH(4)) u_error_bin (.gray(error_seen), .bin(error_bin));

    assign link_status = {10'd0, status_seen, 3'd0, beam_locked};
    assign error_delta = error_bin - error_last;

    // ========================================================================
    // Saturating counts
    // ========================================================================

    // The sclk error counter is cleared by every side restart, so its value
    // is tracked without counting while the side is held. A core reset
    // clears the synchronizer but keeps the sclk count, so the first three
    // samples after it only set error_last.
    logic [32:0] errors_sum;
    logic [32:0] losses_sum;
    logic [1:0]  warmup;

    assign errors_sum = {1'b0, word_errors} + {29'd0, error_delta};
    assign losses_sum = {1'b0, lock_losses} + 33'd1;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            error_last  <= '0;
            warmup      <= '0;
            locked_last <= 1'b0;
            word_errors <= '0;
            lock_losses <= '0;
        end else begin
            error_last  <= error_bin;
            locked_last <= beam_locked;

            if (warmup != 2'd3)
                warmup <= warmup + 2'd1;

            if (!side_hold && warmup == 2'd3)
                word_errors <= errors_sum[32] ? '1 : errors_sum[31:0];

            if (locked_last && !beam_locked && !losses_sum[32])
                lock_losses <= losses_sum[31:0];
        end
    end

endmodule
