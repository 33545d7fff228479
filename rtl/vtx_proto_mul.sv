// Carry-save multiplier stage

module vtx_proto_mul #(
  parameter int A_WIDTH = 40,
  parameter int DIGITS = 9,
  parameter bit A_SIGNED = 1'b0,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS - 2,
  parameter int GROUPS = 1
) (
  input  logic                          clk,
  input  logic [A_WIDTH-1:0]            a,
  input  logic [GROUPS-1:0][DIGITS-1:0] b_one,
  input  logic [GROUPS-1:0][DIGITS-1:0] b_two,
  input  logic [GROUPS-1:0][DIGITS-1:0] b_negative,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  // b comes as radix-4 digits of an unsigned number: digit i is one, two or zero times a,
  // negated where b_negative is set. The top digit of an unsigned number is never negative,
  // so its b_negative bit is not used. The selects come in GROUPS equal copies, and copy g
  // drives the g-th slice of the bits of every row.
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

  logic [WIDTH-1:0]   tree [LEVELS+1][ROWS];

  // Fold the sign extension into the rows, so that no constant row is needed: row 0 ends in
  // {~s, s, s}, every later row in {1, ~s}, and the ones carried past WIDTH drop out. This
  // holds for WIDTH up to A_WIDTH + 2 DIGITS + 1. The negation bit of a row goes into the free
  // low bits of the next row.
  always_comb begin
    logic           negative;
    logic [MAG:0]   extended;
    logic [MAG:0]   doubled;
    logic [MAG:0]   magnitude;
    int rows;
    int groups;
    int slice;
    extended = A_SIGNED ? {{2{a[A_WIDTH-1]}}, a} : {2'b00, a};
    doubled = {extended[MAG-1:0], 1'b0};
    negative = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      if (i == 0) begin
        tree[0][i] = '0;
      end else begin
        tree[0][i] = (WIDTH'(negative) << (2 * i - 2)) | (WIDTH'(1) << (MAG + 2 * i + 1));
      end
      negative = b_negative[0][i];
      for (int j = 0; j <= MAG; j++) begin
        slice = j * GROUPS / (MAG + 1);
        magnitude[j] = (b_one[slice][i] & extended[j]) | (b_two[slice][i] & doubled[j]);
        magnitude[j] = magnitude[j] ^ b_negative[slice][i];
      end
      if (i == 0) begin
        tree[0][i] = tree[0][i] | WIDTH'({~magnitude[MAG], magnitude[MAG], magnitude});
      end else begin
        tree[0][i] = tree[0][i] | (WIDTH'({~magnitude[MAG], magnitude[MAG-1:0]}) << (2 * i));
      end
    end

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
