// Pipelined reciprocal of the prototype unit

module vtx_proto_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_mantissa,
  output logic        out_valid,
  output logic [7:0]  out_one,
  output logic [7:0]  out_two,
  output logic [7:0]  out_negative
);

  // The dividend 2^31 - 1 has all ones below its top bit, so every step shifts in a one.
  // Quotient bit 15 is always set and leaves the remainder 2^16 - 1 - n. The first stage
  // takes one more bit and every later stage two, so the first stage is short where the
  // mantissa arrives from the normalizing shift. The last stage registers R as radix-4
  // digits for the multipliers, digits 0 to 7 of {0, R, 0}. Digit 8 is always 1 because
  // bit 15 of R is set.
  localparam int STAGES = 8;

  function automatic int bits_done(input int stage);
    return (stage == 0) ? 0 : 2 * stage - 1;
  endfunction

  logic [STAGES:0]    valid;
  logic [14:0]        divisor [STAGES];
  logic [15:0]        remainder [STAGES];
  logic [14:0]        quotient [STAGES];
  logic [17:0]        recip_extended;

  assign valid[0] = in_valid;
  assign divisor[0] = in_mantissa[14:0];
  assign remainder[0] = ~in_mantissa;
  assign quotient[0] = '0;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int STEPS = bits_done(stage) - bits_done(stage - 1);

    logic [15:0] step_remainder [STEPS+1];
    logic [14:0] step_quotient [STEPS+1];
    logic [15:0] stage_divisor;

    assign stage_divisor = {1'b1, (stage % 2 == 0) ? ~divisor[stage-1] : divisor[stage-1]};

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
        step_quotient[step+1] = {step_quotient[step][13:0], fits};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    // Keep only the quotient bits found so far, and pass the divisor on in alternate
    // polarity so that each flop's inverted output drives the next one
    if (stage < STAGES) begin : g_pass
      always_ff @(posedge clk) begin
        quotient[stage][bits_done(stage)-1:0] <= step_quotient[STEPS][bits_done(stage)-1:0];
        divisor[stage] <= ~divisor[stage-1];
        remainder[stage] <= step_remainder[STEPS];
      end

      if (bits_done(stage) < 15) begin : g_unused
        assign quotient[stage][14:bits_done(stage)] = '0;
      end
    end else begin : g_digits
      // Encode R into radix-4 digits
      assign recip_extended = {2'b01, step_quotient[STEPS], 1'b0};

      always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
          out_one[i] <= recip_extended[2*i] ^ recip_extended[2*i+1];
          out_two[i] <= (recip_extended[2*i +: 3] == 3'b011) | (recip_extended[2*i +: 3] == 3'b100);
          out_negative[i] <= recip_extended[2*i+2] & !(recip_extended[2*i+1] & recip_extended[2*i]);
        end
      end
    end
  end

  assign out_valid = valid[STAGES];

endmodule
