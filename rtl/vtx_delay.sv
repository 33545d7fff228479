// Delay line

module vtx_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every stage holds the complement of the one before, so that the inverted output of each
  // flop drives the next one without an inverter.
  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= ~d;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= ~stage[i-1];
    end
  end

  assign q = (DEPTH % 2 == 1) ? ~stage[DEPTH-1] : stage[DEPTH-1];

endmodule
