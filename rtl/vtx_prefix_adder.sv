// Parallel-prefix adder

module vtx_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  // Form bit generate and propagate
  assign half_sum = a ^ b;
  assign generate_bit[0] = a & b;
  assign propagate_bit[0] = half_sum;

  // Combine spans of 2^level bits (Kogge-Stone)
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bit[level+1][i] = generate_bit[level][i] | (propagate_bit[level][i] & generate_bit[level][i-SPAN]);
        assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i-SPAN];
      end else begin : g_pass
        assign generate_bit[level+1][i] = generate_bit[level][i];
        assign propagate_bit[level+1][i] = propagate_bit[level][i];
      end
    end
  end

  // Add the carries into the half sums
  assign sum = half_sum ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

endmodule
