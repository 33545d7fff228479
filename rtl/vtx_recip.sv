// Pipelined reciprocal

module vtx_recip #(
  parameter int TAG_WIDTH = 1,
  parameter int STAGES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_mantissa,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_recip,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  // The dividend 2^31 - 1 has all ones below its top bit, so every step shifts in a one.
  // Quotient bit 15 is always set and leaves the remainder 2^16 - 1 - n.
  // Bit 15 of the divisor is set, so only bits 14 to 0 are carried past stage 1, and each stage
  // keeps only the quotient bits found so far. Odd stages hold the divisor, the quotient and the
  // tag inverted, so that each flop's inverted output drives the next one without an inverter.
  localparam int FOUND = 15;

  // Spread the 15 steps over the stages, the longer stages first
  function automatic int steps_in(input int stage);
    return FOUND / STAGES + ((stage <= FOUND % STAGES) ? 1 : 0);
  endfunction

  function automatic int steps_until(input int stage);
    int total;
    total = 0;
    for (int s = 1; s <= stage; s++) begin
      total += steps_in(s);
    end
    return total;
  endfunction

  logic [STAGES:0]      valid;
  logic [14:0]          divisor [STAGES+1];
  logic [15:0]          remainder [STAGES+1];
  logic [TAG_WIDTH-1:0] tag [STAGES+1];
  logic [FOUND-1:0]     quotient [STAGES+1];

  assign valid[0] = in_valid;
  assign divisor[0] = in_mantissa[14:0];
  assign remainder[0] = ~in_mantissa;
  assign quotient[0] = '0;
  assign tag[0] = in_tag;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int STEPS = steps_in(stage);
    localparam int KEPT = steps_until(stage);

    logic [15:0] step_remainder [STEPS+1];
    logic [FOUND-1:0] step_quotient [STEPS+1];
    logic [15:0] stage_divisor;
    logic [KEPT-1:0] kept;
    logic [KEPT-1:0] kept_value;

    // Stage 1 takes bit 15 from the input, later stages put back the set bit 15
    if (stage == 1) begin : g_input
      assign stage_divisor = in_mantissa;
    end else begin : g_carried
      assign stage_divisor = {1'b1, (stage % 2 == 0) ? ~divisor[stage-1] : divisor[stage-1]};
    end

    // Subtract the divisor where it fits
    always_comb begin
      logic fits;
      step_remainder[0] = remainder[stage-1];
      step_quotient[0] = quotient[stage-1];
      for (int step = 0; step < STEPS; step++) begin
        fits = {step_remainder[step], 1'b1} >= {1'b0, stage_divisor};
        if (fits) begin
          step_remainder[step+1] = 16'({step_remainder[step], 1'b1} - {1'b0, stage_divisor});
        end else begin
          step_remainder[step+1] = {step_remainder[step][14:0], 1'b1};
        end
        step_quotient[step+1] = {step_quotient[step][FOUND-2:0], fits};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      divisor[stage] <= ~divisor[stage-1];
      remainder[stage] <= step_remainder[STEPS];
      kept <= (stage % 2 == 1) ? ~step_quotient[STEPS][KEPT-1:0] : step_quotient[STEPS][KEPT-1:0];
      tag[stage] <= ~tag[stage-1];
    end

    assign kept_value = (stage % 2 == 1) ? ~kept : kept;
    assign quotient[stage] = FOUND'(kept_value);
  end

  assign out_valid = valid[STAGES];
  assign out_recip = {1'b1, quotient[STAGES]};
  assign out_tag = (STAGES % 2 == 0) ? tag[STAGES] : ~tag[STAGES];
  assign busy = |valid[STAGES:1];

endmodule
