// Moment reduction tree

module vtx_reduce #(
  parameter int LANES = 6,
  parameter bit SIGNED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   in_valid,
  input  logic [3:0]             in_k,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [LANES-1:0][30:0] in_terms,
  output logic                   out_valid,
  output logic [3:0]             out_k,
  output logic                   out_first,
  output logic                   out_last,
  output logic [33:0]            out_sum
);

  localparam int GROUP = 3;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;

  logic [32:0] group_sum [GROUPS];
  logic [32:0] group_next [GROUPS];
  logic [33:0] total;
  logic        stage_valid;
  logic [3:0]  stage_k;
  logic        stage_first;
  logic        stage_last;
  logic        stage_clk;
  logic        out_clk;

  // Add the lanes three at a time
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < LANES; i++) begin
        group_next[g] = group_next[g] + {{2{SIGNED & in_terms[i][30]}}, in_terms[i]};
      end
    end
  end

  // Clock the group sums and their tags only for valid terms. The accumulators read
  // the sums and tags only under out_valid.
  vtx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    group_sum <= group_next;
  end

  // Add the group sums
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + {SIGNED & group_sum[g][32], group_sum[g]};
    end
  end

  // Clock the total behind a valid stage
  vtx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_sum <= total;
  end

  // Delay the valids on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

  // Delay the tags alongside
  always_ff @(posedge stage_clk) begin
    stage_k <= in_k;
    stage_first <= in_first;
    stage_last <= in_last;
  end

  always_ff @(posedge out_clk) begin
    out_k <= stage_k;
    out_first <= stage_first;
    out_last <= stage_last;
  end

endmodule
