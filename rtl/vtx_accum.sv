// Moment accumulators

module vtx_accum
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sum_valid,
  input  logic [3:0]  sum_k,
  input  logic        sum_first,
  input  logic        sum_last,
  input  logic [33:0] sum_m0,
  input  logic [33:0] sum_m1,
  input  logic [33:0] sum_m2,
  output logic        acc_first,
  output logic        fin_valid,
  output logic [3:0]  fin_k,
  output logic [39:0] fin_m0,
  input  logic        back_valid,
  input  logic [3:0]  back_k,
  output logic [39:0] back_m1,
  output logic [39:0] back_m2
);

  localparam int MOMENTS = 3;
  localparam int WIDTH = 40;

  logic [PROTOS-1:0]  write_select;
  logic [PROTOS-1:0]  read_select [MOMENTS];
  logic               stage_last;
  logic               stage_first;
  logic [3:0]         stage_k;
  logic [WIDTH-1:0]   addend [MOMENTS];
  logic [WIDTH-1:0]   entry [MOMENTS][PROTOS];
  logic [WIDTH-1:0]   entry_read [MOMENTS];
  logic [WIDTH-1:0]   entry_sum [MOMENTS];
  logic [PROTOS-1:0]  entry_clk;
  logic               fin_clk;
  logic [PROTOS-1:0]  back_select;
  logic [WIDTH-1:0]   back_read_m1;
  logic [WIDTH-1:0]   back_read_m2;

  // Decode the index into registered one-hot selects. Each moment has its
  // own copy of the read select to keep its fanout off the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
      stage_last <= 1'b0;
      stage_first <= 1'b0;
      for (int m = 0; m < MOMENTS; m++) begin
        read_select[m] <= '0;
      end
    end else begin
      for (int j = 0; j < PROTOS; j++) begin
        write_select[j] <= sum_valid & (sum_k == 4'(j));
        for (int m = 0; m < MOMENTS; m++) begin
          read_select[m][j] <= sum_valid & !sum_first & (sum_k == 4'(j));
        end
      end
      stage_last <= sum_valid & sum_last;
      stage_first <= sum_valid & sum_first & (sum_k == 4'd0);
    end
  end

  // Extend the reduction sums, the first moment with its sign
  always_ff @(posedge clk) begin
    stage_k <= sum_k;
    addend[0] <= {6'd0, sum_m0};
    addend[1] <= {{6{sum_m1[33]}}, sum_m1};
    addend[2] <= {6'd0, sum_m2};
  end

  // Read, add and write back in one cycle. A first update reads zero
  // because its read select is clear, so the sum replaces the entry.
  for (genvar m = 0; m < MOMENTS; m++) begin : g_moment
    always_comb begin
      entry_read[m] = '0;
      for (int j = 0; j < PROTOS; j++) begin
        entry_read[m] = entry_read[m] | (entry[m][j] & {WIDTH{read_select[m][j]}});
      end
    end

    vtx_prefix_adder #(.WIDTH(WIDTH)) u_adder (
      .a   (entry_read[m]),
      .b   (addend[m]),
      .sum (entry_sum[m])
    );
  end

  // Gate each entry's clock with its write select
  for (genvar j = 0; j < PROTOS; j++) begin : g_entry
    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[j] | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[j])
    );

    logic [WIDTH-1:0] value [MOMENTS];

    always_ff @(posedge entry_clk[j]) begin
      for (int m = 0; m < MOMENTS; m++) begin
        value[m] <= entry_sum[m];
      end
    end

    for (genvar m = 0; m < MOMENTS; m++) begin : g_value
      assign entry[m][j] = value[m];
    end
  end

  // Put the last track's zeroth moment on the final bus
  vtx_clock_gate u_fin_gate (
    .clk         (clk),
    .enable      (stage_last | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_k <= stage_k;
    fin_m0 <= entry_sum[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      acc_first <= 1'b0;
    end else begin
      fin_valid <= stage_last;
      acc_first <= stage_first;
    end
  end

  // Read the first and second moments back for the prototype unit, apart from the loop.
  // An entry holds its final sum until the first write of the next sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_select <= '0;
    end else begin
      for (int j = 0; j < PROTOS; j++) begin
        back_select[j] <= back_valid & (back_k == 4'(j));
      end
    end
  end

  always_comb begin
    back_read_m1 = '0;
    back_read_m2 = '0;
    for (int j = 0; j < PROTOS; j++) begin
      back_read_m1 = back_read_m1 | (entry[1][j] & {WIDTH{back_select[j]}});
      back_read_m2 = back_read_m2 | (entry[2][j] & {WIDTH{back_select[j]}});
    end
  end

  always_ff @(posedge clk) begin
    back_m1 <= back_read_m1;
    back_m2 <= back_read_m2;
  end

endmodule
