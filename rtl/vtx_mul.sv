// Two-stage multiplier

module vtx_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int PIECES = 2
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE = (B_WIDTH + PIECES - 1) / PIECES;
  localparam int PART_WIDTH = A_WIDTH + SLICE;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [PIECES*SLICE-1:0] b_padded;
  logic [PART_WIDTH-1:0]   part [PIECES];
  logic [WIDTH-1:0]        total;

  assign b_padded = (PIECES*SLICE)'(b);

  // Multiply by each slice of b
  always_ff @(posedge clk) begin
    for (int i = 0; i < PIECES; i++) begin
      part[i] <= PART_WIDTH'(a) * PART_WIDTH'(b_padded[i*SLICE +: SLICE]);
    end
  end

  // Add the shifted partial products
  always_comb begin
    total = '0;
    for (int i = 0; i < PIECES; i++) begin
      total = total + (WIDTH'(part[i]) << (i * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
