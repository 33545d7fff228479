// Carry-save multiplier stage

module vtx_proto_mul #(
  parameter int A_WIDTH = 40,
  parameter int DIGITS = 9,
  parameter bit A_SIGNED = 1'b0,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS - 2
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]  b_one,
  input  logic [DIGITS-1:0]  b_two,
  input  logic [DIGITS-1:0]  b_negative,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // b comes as radix-4 digits of an unsigned number: digit i is one, two or zero times a,
  // negated where b_negative is set
  localparam int ROWS = DIGITS + 2;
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

  // Each row's sign bit is stored inverted, and its weight taken out as one constant
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (MAG + 2 * i < WIDTH) begin
        total = total - (WIDTH'(1) << (MAG + 2 * i));
      end
    end
    return total;
  endfunction

  logic [WIDTH-1:0]   tree [LEVELS+1][ROWS];

  always_comb begin
    logic           one;
    logic           two;
    logic           negative;
    logic [MAG:0]   extended;
    logic [MAG:0]   magnitude;
    logic [WIDTH-1:0] negations;
    int rows;
    int groups;
    negations = '0;
    extended = A_SIGNED ? {{2{a[A_WIDTH-1]}}, a} : {2'b00, a};
    for (int i = 0; i < DIGITS; i++) begin
      one = b_one[i];
      two = b_two[i];
      negative = b_negative[i];
      magnitude = one ? extended : (two ? {extended[MAG-1:0], 1'b0} : '0);
      magnitude = magnitude ^ {(MAG+1){negative}};
      tree[0][i] = WIDTH'({~magnitude[MAG], magnitude[MAG-1:0]}) << (2 * i);
      negations = negations | (WIDTH'(negative) << (2 * i));
    end
    tree[0][DIGITS] = negations;
    tree[0][DIGITS+1] = sign_correction();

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

  always_ff @(posedge clk) begin
    sum <= tree[LEVELS][0];
    carry <= tree[LEVELS][1];
  end

endmodule
