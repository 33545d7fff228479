// Sweep constants

module vtx_seq_const
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] temperature,
  input  logic [15:0] cool,
  input  logic [31:0] cutoff,
  output logic        done,
  output logic [31:0] next_temperature,
  output logic [31:0] threshold,
  output logic [15:0] beta_mantissa,
  output logic [4:0]  beta_exponent,
  output logic [4:0]  moment_shift,
  output logic [16:0] outlier_weight
);

  typedef enum logic [3:0] {
    IDLE,
    COOL,
    THRESHOLD,
    DIVIDE,
    OUTLIER,
    TABLE,
    LOOKUP,
    PRODUCT,
    WEIGHT
  } state_t;

  logic        busy;
  logic        gated_clk;
  state_t      state;
  state_t      state_next;
  logic [4:0]  step;
  logic [4:0]  step_next;
  logic        last_step;
  logic [2:0]  cool_load;
  logic [2:0]  threshold_load;
  logic        divide_load;
  logic [2:0]  outlier_load;
  logic [2:0]  multiplying;
  logic        dividing;
  logic        cool_end;
  logic        threshold_end;
  logic        table_state;
  logic        weight_state;
  logic [31:0] multiplicand;
  logic [31:0] cooled;
  logic [47:0] product;
  logic [32:0] product_sum;
  logic [47:0] product_next;
  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [32:0] remainder_shifted;
  logic [32:0] remainder_less;
  logic [4:0]  leading_zeros;
  logic [4:0]  exponent;
  logic [5:0]  outlier_shift;
  logic [27:0] outlier_limit;
  logic [47:0] exponent_product;
  logic        outlier_over;
  logic [16:0] a12;
  logic [16:0] table_value;
  logic [9:0]  table_step;
  logic [16:0] table_entry;
  logic [9:0]  table_difference;
  logic [12:0] triple_table [64];
  logic [12:0] five_table [64];
  logic [12:0] seven_table [64];
  logic [12:0] table_triple;
  logic [12:0] table_five;
  logic [12:0] table_seven;
  logic [5:0]  fraction;
  logic [12:0] product_low;
  logic [12:0] product_high;
  logic [22:0] weight_scaled;
  logic [16:0] mantissa;
  logic [3:0]  whole;

  // Run the unit's clock from the start pulse until done has fallen, and
  // always in reset. The table registers follow a12 within two cycles and
  // a12 changes only in TABLE, so every register holds still while idle.
  assign busy = start | (state != IDLE) | done;

  vtx_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Find the leading one of the temperature
  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (temperature[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  assign exponent = 5'd31 - leading_zeros;

  // Each phase loads in step 0 and works one bit a cycle in steps 1 to 16
  assign last_step = step == 5'd16;

  // Keep the next temperature at 1 or more. The product is stored as it comes and raised a
  // cycle later, which keeps the zero test out of the last step of the product.
  assign cooled = (next_temperature == 32'd0) ? 32'd1 : next_temperature;

  // Add the multiplicand where the multiplier bit is set
  assign product_sum = {1'b0, product[47:16]} + (product[0] ? {1'b0, multiplicand} : 33'd0);
  assign product_next = {product_sum, product[15:1]};

  // Subtract the normalized temperature where it fits. Every dividend bit
  // below the top of 2^47 - 1 is a one.
  assign remainder_shifted = {remainder, 1'b1};
  assign remainder_less = remainder_shifted - {1'b0, divisor};

  // Split the exponent into integer part, table index and remainder. The shift and the
  // limit above which a12 saturates are set up with the exponent, so that the shift and the
  // range test run side by side.
  assign exponent_product = product >> outlier_shift;
  assign outlier_over = |(product[47:20] & outlier_limit);
  assign table_value = EXP_TAB[a12[11:6]];
  assign table_step = EXP_DIF[a12[11:6]];
  assign whole = a12[15:12];

  // Tabulate three, five and seven times each step, so that a product by three bits of the
  // fraction is a choice among multiples
  for (genvar entry = 0; entry < 64; entry++) begin : g_multiple
    assign triple_table[entry] = 13'(EXP_DIF[entry]) * 13'd3;
    assign five_table[entry] = 13'(EXP_DIF[entry]) * 13'd5;
    assign seven_table[entry] = 13'(EXP_DIF[entry]) * 13'd7;
  end

  // Choose the multiple of the step for three bits of the fraction
  function automatic logic [12:0] step_multiple(input logic [2:0] bits, input logic [9:0] single,
                                                input logic [12:0] triple, input logic [12:0] five,
                                                input logic [12:0] seven);
    case (bits)
      3'd1: return 13'(single);
      3'd2: return {2'd0, single, 1'b0};
      3'd3: return triple;
      3'd4: return {1'b0, single, 2'd0};
      3'd5: return five;
      3'd6: return {triple[11:0], 1'b0};
      3'd7: return seven;
      default: return 13'd0;
    endcase
  endfunction

  // Take the interpolation as table_entry - (table_difference x fraction + 32) / 64, rounded
  // down, in one subtraction of two partial products
  assign weight_scaled = {table_entry, 6'd31} - 23'(product_low) - {7'd0, product_high, 3'd0};

  // Step through the phases
  always_comb begin
    state_next = state;
    step_next = step;
    case (state)
      IDLE: begin
        step_next = 5'd0;
        if (start) begin
          state_next = COOL;
        end
      end
      COOL, THRESHOLD, DIVIDE, OUTLIER: begin
        step_next = last_step ? 5'd0 : step + 5'd1;
        if (last_step) begin
          state_next = state_t'(state + 4'd1);
        end
      end
      TABLE: begin
        state_next = LOOKUP;
      end
      LOOKUP: begin
        state_next = PRODUCT;
      end
      PRODUCT: begin
        state_next = WEIGHT;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Decode the next state into one flag for each load, step and end, so that the wide
  // registers below take their enables and selects straight from flops. The flags of the
  // product come once for each 16 bits of it.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      done <= 1'b0;
      cool_load <= '0;
      threshold_load <= '0;
      divide_load <= 1'b0;
      outlier_load <= '0;
      multiplying <= '0;
      dividing <= 1'b0;
      cool_end <= 1'b0;
      threshold_end <= 1'b0;
      table_state <= 1'b0;
      weight_state <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      done <= state == WEIGHT;
      cool_load <= {3{(state_next == COOL) & (step_next == 5'd0)}};
      threshold_load <= {3{(state_next == THRESHOLD) & (step_next == 5'd0)}};
      divide_load <= (state_next == DIVIDE) & (step_next == 5'd0);
      outlier_load <= {3{(state_next == OUTLIER) & (step_next == 5'd0)}};
      multiplying <= {3{((state_next == COOL) | (state_next == THRESHOLD) | (state_next == OUTLIER))
                        & (step_next != 5'd0)}};
      dividing <= (state_next == DIVIDE) & (step_next != 5'd0);
      cool_end <= (state_next == COOL) & (step_next == 5'd16);
      threshold_end <= (state_next == THRESHOLD) & (step_next == 5'd16);
      table_state <= state_next == TABLE;
      weight_state <= state_next == WEIGHT;
    end
  end

  // Next temperature, never below 1, then the threshold and the outlier product
  always_ff @(posedge gated_clk) begin
    for (int slice = 0; slice < 3; slice++) begin
      if (cool_load[slice]) begin
        product[16*slice +: 16] <= (slice == 0) ? cool : 16'd0;
      end else if (threshold_load[slice]) begin
        product[16*slice +: 16] <= (slice == 0) ? TS_FACTOR : 16'd0;
      end else if (outlier_load[slice]) begin
        product[16*slice +: 16] <= (slice == 0) ? beta_mantissa : 16'd0;
      end else if (multiplying[slice]) begin
        product[16*slice +: 16] <= product_next[16*slice +: 16];
      end
    end
    for (int half = 0; half < 2; half++) begin
      if (cool_load[half]) begin
        multiplicand[16*half +: 16] <= temperature[16*half +: 16];
      end else if (threshold_load[half]) begin
        multiplicand[16*half +: 16] <= cooled[16*half +: 16];
      end else if (outlier_load[half]) begin
        multiplicand[16*half +: 16] <= cutoff[16*half +: 16];
      end
    end
    if (cool_end) begin
      next_temperature <= product_next[47:16];
    end else if (threshold_load[0]) begin
      next_temperature <= cooled;
    end
    if (threshold_end) begin
      threshold <= product_next[47:16];
    end
  end

  // Inverse temperature
  always_ff @(posedge gated_clk) begin
    if (divide_load) begin
      divisor <= temperature << leading_zeros;
      remainder <= 32'h7FFF_FFFF;
      beta_exponent <= exponent;
      outlier_shift <= {1'b0, exponent} + 6'd4;
      outlier_limit <= 28'hFFF_FFFF << exponent;
      moment_shift <= (exponent == 5'd0) ? 5'd0 : exponent - 5'd1;
    end else if (dividing) begin
      remainder <= remainder_less[32] ? remainder_shifted[31:0] : remainder_less[31:0];
      beta_mantissa <= {beta_mantissa[14:0], !remainder_less[32]};
    end
  end

  // Outlier weight from the table
  always_ff @(posedge gated_clk) begin
    if (table_state) begin
      a12 <= outlier_over ? 17'h1_0000 : {1'b0, exponent_product[15:0]};
    end
  end

  // Look up and multiply in every cycle. a12 changes only in TABLE, so the values are
  // settled in LOOKUP and PRODUCT as the phases expect, and no enable fans out to them.
  always_ff @(posedge gated_clk) begin
    table_entry <= table_value;
    table_difference <= table_step;
    table_triple <= triple_table[a12[11:6]];
    table_five <= five_table[a12[11:6]];
    table_seven <= seven_table[a12[11:6]];
    fraction <= a12[5:0];
    product_low <= step_multiple(fraction[2:0], table_difference, table_triple, table_five, table_seven);
    product_high <= step_multiple(fraction[5:3], table_difference, table_triple, table_five, table_seven);
  end

  always_ff @(posedge gated_clk) begin
    if (weight_state) begin
      mantissa <= weight_scaled[22:6];
    end
  end

  assign outlier_weight = a12[16] ? 17'd0 : mantissa >> whole;

endmodule
