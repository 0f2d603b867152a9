// ----------------------------------------------------------------------------
// probe.sv : small design for the region probe
// ----------------------------------------------------------------------------
module probe (
  input  logic       clk,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic [7:0] mixed;
  logic [7:0] sum;
  logic [7:0] folded;

  always_ff @(posedge clk) begin
    mixed  <= d ^ {d[6:0], d[7]};
    sum    <= mixed + 8'd3;
    folded <= sum ^ mixed;
    q      <= folded;
  end

endmodule
