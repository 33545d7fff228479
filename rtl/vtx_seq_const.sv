// Sweep constants

module vtx_seq_const
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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

  state_t      state;
  logic [4:0]  step;
  logic        stepping;
  logic        last_step;
  logic [31:0] multiplicand;
  logic [47:0] product;
  logic [32:0] product_sum;
  logic [47:0] product_next;
  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [32:0] remainder_shifted;
  logic [32:0] remainder_less;
  logic [4:0]  leading_zeros;
  logic [4:0]  exponent;
  logic [47:0] exponent_product;
  logic [16:0] a12;
  logic [16:0] table_value;
  logic [9:0]  table_step;
  logic [15:0] step_product;
  logic [16:0] table_entry;
  logic [9:0]  table_difference;
  logic [15:0] table_product;
  logic [16:0] mantissa;
  logic [3:0]  whole;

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
  assign stepping = step != 5'd0;
  assign last_step = step == 5'd16;

  // Add the multiplicand where the multiplier bit is set
  assign product_sum = {1'b0, product[47:16]} + (product[0] ? {1'b0, multiplicand} : 33'd0);
  assign product_next = {product_sum, product[15:1]};

  // Subtract the normalized temperature where it fits. Every dividend bit
  // below the top of 2^47 - 1 is a one.
  assign remainder_shifted = {remainder, 1'b1};
  assign remainder_less = remainder_shifted - {1'b0, divisor};

  // Split the exponent into integer part, table index and remainder
  assign exponent_product = product >> ({1'b0, beta_exponent} + 6'd4);
  assign table_value = EXP_TAB[a12[11:6]];
  assign table_step = EXP_DIF[a12[11:6]];
  assign step_product = 16'(table_difference) * 16'(a12[5:0]);
  assign whole = a12[15:12];

  // Step through the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          step <= 5'd0;
          if (start) begin
            state <= COOL;
          end
        end
        COOL, THRESHOLD, DIVIDE, OUTLIER: begin
          step <= last_step ? 5'd0 : step + 5'd1;
          if (last_step) begin
            state <= state_t'(state + 4'd1);
          end
        end
        TABLE: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= WEIGHT;
        end
        WEIGHT: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Next temperature, never below 1
  always_ff @(posedge clk) begin
    if (state == COOL) begin
      if (!stepping) begin
        multiplicand <= temperature;
        product <= {32'd0, cool};
      end else begin
        product <= product_next;
      end
      if (last_step) begin
        next_temperature <= (product_next[47:16] == 32'd0) ? 32'd1 : product_next[47:16];
      end
    end else if (state == THRESHOLD) begin
      if (!stepping) begin
        multiplicand <= next_temperature;
        product <= {32'd0, TS_FACTOR};
      end else begin
        product <= product_next;
      end
      if (last_step) begin
        threshold <= product_next[47:16];
      end
    end else if (state == OUTLIER) begin
      if (!stepping) begin
        multiplicand <= cutoff;
        product <= {32'd0, beta_mantissa};
      end else begin
        product <= product_next;
      end
    end
  end

  // Inverse temperature
  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      if (!stepping) begin
        divisor <= temperature << leading_zeros;
        remainder <= 32'h7FFF_FFFF;
        beta_exponent <= exponent;
        moment_shift <= (exponent == 5'd0) ? 5'd0 : exponent - 5'd1;
      end else begin
        remainder <= remainder_less[32] ? remainder_shifted[31:0] : remainder_less[31:0];
        beta_mantissa <= {beta_mantissa[14:0], !remainder_less[32]};
      end
    end
  end

  // Outlier weight from the table
  always_ff @(posedge clk) begin
    if (state == TABLE) begin
      a12 <= (exponent_product[47:16] != 32'd0) ? 17'h1_0000 : {1'b0, exponent_product[15:0]};
    end
    if (state == LOOKUP) begin
      table_entry <= table_value;
      table_difference <= table_step;
    end
    if (state == PRODUCT) begin
      table_product <= step_product;
    end
    if (state == WEIGHT) begin
      mantissa <= table_entry - 17'((table_product + 16'd32) >> 6);
    end
  end

  assign outlier_weight = a12[16] ? 17'd0 : mantissa >> whole;

endmodule
