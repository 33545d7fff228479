// Pipelined reciprocal of the prototype unit

module vtx_proto_recip #(
  parameter int COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [15:0]            in_mantissa,
  output logic                   out_valid,
  output logic [COPIES-1:0][7:0] out_one,
  output logic [COPIES-1:0][7:0] out_two,
  output logic [COPIES-1:0][7:0] out_negative,
  output logic                   busy
);

  // The dividend 2^31 - 1 has all ones below its top bit, so every step shifts in a one.
  // Quotient bit 15 is always set and leaves the remainder 2^16 - 1 - n. The first stage
  // takes one more bit and every later stage two, so the first stage is short where the
  // mantissa arrives from the normalizing shift. The last stage registers R as radix-4
  // digits for the multipliers, digits 0 to 7 of {0, R, 0}. Digit 8 is always 1 because bit 15
  // of R is set. Each digit is registered COPIES times, so that every copy drives only a slice
  // of a multiplier's rows.
  localparam int STAGES = 8;

  function automatic int bits_done(input int stage);
    return (stage == 0) ? 0 : 2 * stage - 1;
  endfunction

  logic [STAGES:0]    valid;
  logic [14:0]        divisor [STAGES];
  logic [17:0]        triple [STAGES];
  logic [15:0]        remainder [STAGES];
  logic [14:0]        quotient [STAGES];
  logic [17:0]        recip_extended;
  logic [17:0]        first_triple;

  assign valid[0] = in_valid;
  assign divisor[0] = in_mantissa[14:0];
  assign remainder[0] = ~in_mantissa;
  assign quotient[0] = '0;
  assign triple[0] = '0;

  // Form three times the mantissa beside the one-bit first stage
  assign first_triple = 18'(in_mantissa) + 18'({in_mantissa, 1'b0});

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [15:0] next_remainder;
    logic [14:0] next_quotient;
    logic [15:0] stage_divisor;

    assign stage_divisor = {1'b1, (stage % 2 == 0) ? ~divisor[stage-1] : divisor[stage-1]};

    if (stage == 1) begin : g_single
      // Subtract the divisor where it fits
      always_comb begin
        logic [16:0] shifted;
        logic [17:0] less_one;
        shifted = {remainder[0], 1'b1};
        less_one = {1'b0, shifted} - {2'b00, stage_divisor};
        next_remainder = less_one[17] ? shifted[15:0] : less_one[15:0];
        next_quotient = {quotient[0][13:0], !less_one[17]};
      end
    end else begin : g_double
      // Take two bits at once: compare 4 r + 3 with one, two and three times the divisor in
      // parallel rather than in two dependent steps
      always_comb begin
        logic [17:0] shifted;
        logic [18:0] less_one;
        logic [18:0] less_two;
        logic [18:0] less_three;
        shifted = {remainder[stage-1], 2'b11};
        less_one = {1'b0, shifted} - {3'b000, stage_divisor};
        less_two = {1'b0, shifted} - {2'b00, stage_divisor, 1'b0};
        less_three = {1'b0, shifted} - {1'b0, triple[stage-1]};
        if (!less_three[18]) begin
          next_remainder = less_three[15:0];
          next_quotient = {quotient[stage-1][12:0], 2'b11};
        end else if (!less_two[18]) begin
          next_remainder = less_two[15:0];
          next_quotient = {quotient[stage-1][12:0], 2'b10};
        end else if (!less_one[18]) begin
          next_remainder = less_one[15:0];
          next_quotient = {quotient[stage-1][12:0], 2'b01};
        end else begin
          next_remainder = shifted[15:0];
          next_quotient = {quotient[stage-1][12:0], 2'b00};
        end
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
        quotient[stage][bits_done(stage)-1:0] <= next_quotient[bits_done(stage)-1:0];
        divisor[stage] <= ~divisor[stage-1];
        remainder[stage] <= next_remainder;
        triple[stage] <= (stage == 1) ? first_triple : triple[stage-1];
      end

      if (bits_done(stage) < 15) begin : g_unused
        assign quotient[stage][14:bits_done(stage)] = '0;
      end
    end else begin : g_digits
      // Encode R into radix-4 digits
      assign recip_extended = {2'b01, next_quotient, 1'b0};

      always_ff @(posedge clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
          for (int i = 0; i < 8; i++) begin
            out_one[copy][i] <= recip_extended[2*i] ^ recip_extended[2*i+1];
            out_two[copy][i] <= (recip_extended[2*i +: 3] == 3'b011) | (recip_extended[2*i +: 3] == 3'b100);
            out_negative[copy][i] <= recip_extended[2*i+2] & !(recip_extended[2*i+1] & recip_extended[2*i]);
          end
        end
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign busy = |valid[STAGES:1];

endmodule
