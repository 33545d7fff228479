// Two-stage squarer

module vtx_square #(
  parameter int WIDTH = 12
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   a,
  output logic [2*WIDTH-1:0] square
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [2*HIGH-1:0] high_square;
  logic [2*LOW-1:0]  low_square;
  logic [WIDTH-1:0]  halves_product;

  // Square each half and multiply the halves
  always_ff @(posedge clk) begin
    high_square <= (2*HIGH)'(a[WIDTH-1:LOW]) * (2*HIGH)'(a[WIDTH-1:LOW]);
    low_square <= (2*LOW)'(a[LOW-1:0]) * (2*LOW)'(a[LOW-1:0]);
    halves_product <= WIDTH'(a[WIDTH-1:LOW]) * WIDTH'(a[LOW-1:0]);
  end

  // Add the product of the halves twice
  always_ff @(posedge clk) begin
    square <= {high_square, low_square} + ((2*WIDTH)'(halves_product) << (LOW + 1));
  end

endmodule
