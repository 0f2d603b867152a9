`timescale 1ns / 1ps
// ----------------------------------------------------------------------------
// delayf.sv : ECP5 DELAYF input delay line model
// ----------------------------------------------------------------------------

module DELAYF #(
    parameter      DEL_MODE  = "USER_DEFINED",
    parameter      DEL_VALUE = 0,

    // model only, not a Lattice parameter
    parameter real TAP_NS    = 0.025
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    localparam int LAST_TAP = 127;

    function automatic bit text_is(input logic [159:0] value, input logic [159:0] text);
        return value == text;
    endfunction

    // X where the simulator has it, a random bit where it does not
    function automatic logic garbage();
`ifdef VERILATOR
        return 1'($urandom);
`else
        return 1'bx;
`endif
    endfunction

    initial begin
        if (!text_is(160'(DEL_MODE), "USER_DEFINED"))
            $fatal(1, "DELAYF %m: DEL_MODE %s not modelled, only USER_DEFINED", DEL_MODE);
        if (DEL_VALUE < 0 || DEL_VALUE > LAST_TAP)
            $fatal(1, "DELAYF %m: DEL_VALUE %0d out of range", DEL_VALUE);
    end

    /* verilator lint_off ZERODLY */

    // ------------------------------------------------------------------------
    // Tap setting
    // ------------------------------------------------------------------------
    int   taps          = DEL_VALUE;
    int   tap_changes   = 0;
    logic delayed_value = 1'bx;

    assign Z     = delayed_value;
    assign CFLAG = (DIRECTION === 1'b1) ? (taps == 0) : (taps == LAST_TAP);

    // DIRECTION is sampled on the falling edge of MOVE, 0 adds a tap and 1
    // removes one. The setting stops at either end.
    always @(negedge MOVE or negedge LOADN) begin
        int next_taps;
        next_taps = taps;
        if (LOADN === 1'b0)
            next_taps = DEL_VALUE;
        else if (DIRECTION === 1'b0 && taps < LAST_TAP)
            next_taps = taps + 1;
        else if (DIRECTION === 1'b1 && taps > 0)
            next_taps = taps - 1;

        // The output is unknown for one full new delay after a change because
        // the line glitches while its code moves.
        if (next_taps != taps) begin
            taps = next_taps;
            tap_changes++;
            delayed_value <= garbage();
            delayed_value <= #(taps * TAP_NS) A;
        end
    end

    // ------------------------------------------------------------------------
    // Transport delay
    // ------------------------------------------------------------------------
    always @(A)
        delayed_value <= #(taps * TAP_NS) A;

    /* verilator lint_on ZERODLY */

endmodule
