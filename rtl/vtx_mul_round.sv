// Three-stage multiplier with rounding

module vtx_mul_round #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int PIECES = 2,
  parameter int SHIFT_WIDTH = 5,
  parameter int OUT_WIDTH = 16
) (
  input  logic                   clk,
  input  logic [A_WIDTH-1:0]     a,
  input  logic [B_WIDTH-1:0]     b,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [OUT_WIDTH-1:0]   rounded
);

  localparam int SLICE = (B_WIDTH + PIECES - 1) / PIECES;
  localparam int PART_WIDTH = A_WIDTH + SLICE;
  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  logic [PIECES*SLICE-1:0] b_padded;
  logic [PART_WIDTH-1:0]   part [PIECES];
  logic [SHIFT_WIDTH-1:0]  part_shift;
  logic [WIDTH-1:0]        half;
  logic [WIDTH-1:0]        sum;
  logic [WIDTH-1:0]        total;
  logic [SHIFT_WIDTH-1:0]  total_shift;
  logic [WIDTH-1:0]        low_mask;
  logic [OUT_WIDTH-1:0]    kept;
  logic                    tie;
  logic [OUT_WIDTH-1:0]    rounded_inverted;

  assign b_padded = (PIECES*SLICE)'(b);

  // Multiply by each slice of b
  always_ff @(posedge clk) begin
    for (int i = 0; i < PIECES; i++) begin
      part[i] <= PART_WIDTH'(a) * PART_WIDTH'(b_padded[i*SLICE +: SLICE]);
    end
    part_shift <= shift;
  end

  // Add the shifted partial products and half an output LSB
  assign half = (part_shift == '0) ? '0 : (WIDTH'(1) << (part_shift - 1'b1));

  always_comb begin
    sum = half;
    for (int i = 0; i < PIECES; i++) begin
      sum = sum + (WIDTH'(part[i]) << (i * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    total <= sum;
    total_shift <= part_shift;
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
