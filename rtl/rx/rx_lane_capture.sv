// ----------------------------------------------------------------------------
// rx_lane_capture.sv : lane input delay and 4:1 DDR capture
// ----------------------------------------------------------------------------

module rx_lane_capture (
    // The pad feeds only the DELAYF, whose simulation model watches its edges
    /* verilator lint_off SYNCASYNCNET */
    input  logic       data_pin,
    /* verilator lint_on SYNCASYNCNET */
    input  logic       eclk,
    input  logic       sclk,
    input  logic       iddr_rst,
    input  logic       delay_loadn,
    input  logic       delay_move,
    output logic [3:0] bits
);

    logic delayed;
    logic q0;
    logic q1;
    logic q2;
    logic q3;

    // DIRECTION is tied low, because the sense of the step after a change
    // of DIRECTION is not known. A lower setting is reached through LOADN.
    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) u_delay (
        .A         (data_pin),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     ()
    );

    IDDRX2F #(
        .GSR ("DISABLED")
    ) u_iddr (
        .D       (delayed),
        .SCLK    (sclk),
        .ECLK    (eclk),
        .RST     (iddr_rst),
        .ALIGNWD (1'b0),
        .Q0      (q0),
        .Q1      (q1),
        .Q2      (q2),
        .Q3      (q3)
    );

    // Q0 is the first bit in time and goes to the top.
    assign bits = {q0, q1, q2, q3};

endmodule
