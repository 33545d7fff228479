// Three-stage radix-4 multiplier with a shifted output

module vtx_booth_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SHIFT_WIDTH = 6,
  parameter int OUT_WIDTH = 16
) (
  input  logic                   clk,
  input  logic [A_WIDTH-1:0]     a,
  input  logic [B_WIDTH-1:0]     b_early,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [OUT_WIDTH-1:0]   shifted,
  output logic                   overflow
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [WIDTH-1:0]       sum_row;
  logic [WIDTH-1:0]       carry_row;
  logic [SHIFT_WIDTH-1:0] row_shift;
  logic [SHIFT_WIDTH-1:0] product_shift;
  logic [WIDTH-1:0]       product;
  logic [WIDTH-1:0]       product_shifted;
  logic [OUT_WIDTH-1:0]   shifted_inverted;
  logic                   overflow_inverted;

  // Reduce the rows of a x b to two
  vtx_booth_rows #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_rows (
    .clk       (clk),
    .a         (a),
    .b_early   (b_early),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  always_ff @(posedge clk) begin
    row_shift <= shift;
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
    product_shift <= row_shift;
  end

  // Shift the product down and flag the bits above the output
  assign product_shifted = product >> product_shift;

  // Hold the outputs inverted, so that the flops' inverted outputs give them without inverters
  always_ff @(posedge clk) begin
    shifted_inverted <= ~product_shifted[OUT_WIDTH-1:0];
    overflow_inverted <= ~|product_shifted[WIDTH-1:OUT_WIDTH];
  end

  assign shifted = ~shifted_inverted;
  assign overflow = ~overflow_inverted;

endmodule
