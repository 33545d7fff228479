// Radix-4 multiplier in carry-save form

module vtx_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b_early,
  output logic [A_WIDTH+B_WIDTH-1:0] sum_row,
  output logic [A_WIDTH+B_WIDTH-1:0] carry_row
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = B_WIDTH / 2 + 1;
  localparam int ROWS = DIGITS;
  localparam int MAG = A_WIDTH + 1;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [B_WIDTH+2:0]     b_extended;
  logic [DIGITS-1:0]      digit_one;
  logic [DIGITS-1:0]      digit_two;
  logic [DIGITS-1:0]      digit_negative;
  logic [WIDTH-1:0]       tree [LEVELS+1][ROWS];

  assign b_extended = {2'b00, b_early, 1'b0};

  // Encode b into radix-4 digits in the cycle before a arrives, so that the row selects start
  // from registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_one[i] <= b_extended[2*i] ^ b_extended[2*i+1];
      digit_two[i] <= (b_extended[2*i +: 3] == 3'b011) | (b_extended[2*i +: 3] == 3'b100);
      digit_negative[i] <= b_extended[2*i+2] & ~(b_extended[2*i+1] & b_extended[2*i]);
    end
  end

  // Form one radix-4 row per digit of b. A negative row is the complement of its magnitude, and
  // its missing one goes into the free low bits of the next row. The sign extensions are folded
  // into each row's top bits, {~s, s, s} for the first row and {1, ~s} for the others, which
  // stand for the sign bits and the constant that corrects them. The top digit of an unsigned b
  // is never negative, so no one is left over.
  always_comb begin
    logic           one;
    logic           two;
    logic           negative;
    logic           carried;
    logic [MAG-1:0] magnitude;
    int rows;
    int groups;
    carried = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      one = digit_one[i];
      two = digit_two[i];
      negative = digit_negative[i];
      magnitude = one ? {1'b0, a} : (two ? {a, 1'b0} : '0);
      if (i == 0) begin
        tree[0][i] = WIDTH'({~negative, negative, negative, magnitude ^ {MAG{negative}}});
      end else begin
        tree[0][i] = (WIDTH'({1'b1, ~negative, magnitude ^ {MAG{negative}}}) << (2 * i))
                     | (WIDTH'(carried) << (2 * i - 2));
      end
      carried = negative;
    end

    // Reduce the rows three to two until two are left
    rows = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows / 3;
      for (int r = 0; r < ROWS; r++) begin
        tree[level+1][r] = '0;
      end
      for (int g = 0; g < groups; g++) begin
        tree[level+1][2*g] = tree[level][3*g] ^ tree[level][3*g+1] ^ tree[level][3*g+2];
        tree[level+1][2*g+1] = ((tree[level][3*g] & tree[level][3*g+1])
                                | (tree[level][3*g] & tree[level][3*g+2])
                                | (tree[level][3*g+1] & tree[level][3*g+2])) << 1;
      end
      for (int r = 0; r < rows % 3; r++) begin
        tree[level+1][2*groups+r] = tree[level][3*groups+r];
      end
      rows = rows_after(rows);
    end
  end

  // Register the two rows, whose sum is the product modulo 2^(A_WIDTH + B_WIDTH)
  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

endmodule
