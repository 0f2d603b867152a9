`timescale 1ns / 1ps
// ----------------------------------------------------------------------------
// delayf.sv : ECP5 DELAYF input delay line model
// ----------------------------------------------------------------------------

module DELAYF #(
    parameter      DEL_MODE  = "USER_DEFINED",
    parameter      DEL_VALUE = 0,

    // model only, not Lattice parameters
    parameter real TAP_NS          = 0.025,
    parameter      DIRECTION_TAKEN = "PREVIOUS_MOVE"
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

    // Which MOVE fall supplies the sense of a step, overridable at run time
    bit previous_move;

    initial begin
        string choice;
        if (!text_is(160'(DIRECTION_TAKEN), "PREVIOUS_MOVE") && !text_is(160'(DIRECTION_TAKEN), "SAME_MOVE"))
            $fatal(1, "DELAYF %m: DIRECTION_TAKEN %s not modelled", DIRECTION_TAKEN);
        previous_move = text_is(160'(DIRECTION_TAKEN), "PREVIOUS_MOVE");
        if ($value$plusargs("delayf_direction=%s", choice)) begin
            if (choice == "previous")
                previous_move = 1'b1;
            else if (choice == "same")
                previous_move = 1'b0;
            else
                $fatal(1, "DELAYF %m: +delayf_direction=%s, expected previous or same", choice);
        end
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
    logic sense         = 1'b0;
    logic delayed_value = 1'bx;

    function automatic logic at_end(input logic towards, input int count);
        return (towards === 1'b1) ? (count == 0) : (count == LAST_TAP);
    endfunction

    assign Z     = delayed_value;
    assign CFLAG = at_end(previous_move ? sense : DIRECTION, taps);

    // A step happens on the falling edge of MOVE, up for sense 0 and down
    // for 1, and stops at either end. With PREVIOUS_MOVE, as the Lattice
    // library cell reads, every fall takes DIRECTION for the next step and
    // moves by the sense taken at the fall before. LOADN low sets that
    // sense to up, and a fall while CFLAG is high is ignored whole, so a
    // line at its end in its held sense leaves it only through LOADN. With
    // SAME_MOVE a fall moves by DIRECTION at that fall.
    always @(negedge MOVE or negedge LOADN) begin
        int   next_taps;
        logic towards;
        next_taps = taps;
        towards   = previous_move ? sense : DIRECTION;
        if (LOADN === 1'b0) begin
            next_taps = DEL_VALUE;
            sense     = 1'b0;
        end else if (!(previous_move && at_end(towards, taps))) begin
            if (towards === 1'b0 && taps < LAST_TAP)
                next_taps = taps + 1;
            else if (towards === 1'b1 && taps > 0)
                next_taps = taps - 1;
            sense = DIRECTION;
        end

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
