// Three-stage radix-4 multiplier with rounding

module vtx_mul_round #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SHIFT_WIDTH = 5,
  parameter int OUT_WIDTH = 16
) (
  input  logic                   clk,
  input  logic [A_WIDTH-1:0]     a,
  input  logic [B_WIDTH-1:0]     b_early,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [OUT_WIDTH-1:0]   rounded
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [WIDTH-1:0]       sum_row;
  logic [WIDTH-1:0]       carry_row;
  logic [SHIFT_WIDTH-1:0] row_shift;
  logic [SHIFT_WIDTH-1:0] total_shift;
  logic [WIDTH-1:0]       half;
  logic [WIDTH-1:0]       total;
  logic [WIDTH-1:0]       low_mask;
  logic [OUT_WIDTH-1:0]   kept;
  logic                   tie;
  logic [OUT_WIDTH-1:0]   rounded_inverted;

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

  // Add the two rows and half an output LSB. The product stays below 2^WIDTH - 2^A_WIDTH and
  // half an LSB below 2^A_WIDTH, so the sum needs no bit above the product's.
  assign half = (row_shift == '0) ? '0 : (WIDTH'(1) << (row_shift - 1'b1));

  always_ff @(posedge clk) begin
    total <= sum_row + carry_row + half;
    total_shift <= row_shift;
  end

  // Round half to even: a tie leaves only zeros below the output LSB, and the LSB is then cleared
  assign low_mask = (WIDTH'(1) << total_shift) - 1'b1;
  assign kept = OUT_WIDTH'(total >> total_shift);
  assign tie = (total_shift != '0) && ((total & low_mask) == '0);

  // Hold the result inverted, so that the flop's inverted output gives it without an inverter
  always_ff @(posedge clk) begin
    rounded_inverted <= ~{kept[OUT_WIDTH-1:1], kept[0] & !tie};
  end

  assign rounded = ~rounded_inverted;

endmodule
