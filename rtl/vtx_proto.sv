// Prototype unit

module vtx_proto
  import vtx_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  ev_start,
  input  logic                  nx_valid,
  input  logic [15:0]           nx_bm,
  input  logic [4:0]            nx_te,
  input  logic [4:0]            nx_sh2,
  input  logic [16:0]           nx_z0,
  input  logic [31:0]           nx_ts,
  input  logic                  nx_last,
  output logic                  nx_take,
  input  logic                  fin_valid,
  input  logic [3:0]            fin_k,
  input  logic [39:0]           fin_m0,
  output logic                  back_valid,
  output logic [3:0]            back_k,
  input  logic [39:0]           back_m1,
  input  logic [39:0]           back_m2,
  output logic [4:0]            sweep_protos,
  output logic                  upd_done,
  output logic                  upd_final,
  output logic                  bc_valid,
  output logic [3:0]            bc_k,
  output logic [11:0]           bc_y,
  output logic                  bc_first,
  output logic                  bc_last,
  output logic                  bc_sweep_first,
  output logic                  bc_sweep_last,
  output logic [15:0]           bc_bm,
  output logic [4:0]            bc_te,
  output logic [4:0]            bc_sh2,
  output logic [16:0]           bc_z0,
  output logic [6:0]            bc_track,
  output logic [4:0]            list_count,
  output logic [15:0][11:0]     list_y,
  output logic [15:0][16:0]     list_m0
);

  localparam int TRACK_SLOTS = TRACKS / LANES;
  localparam logic [6:0] LAST_TRACK = 7'(TRACK_SLOTS - 1);

  localparam int TAG_WIDTH = 4 + 6 + 1;
  localparam int GROUPS = 4;
  localparam logic signed [13:0] SHIFT_LIMIT = 14'(SHIFT_BOUND);

  // Prototype file
  logic [PROTOS-1:0][11:0] file_y;
  logic [PROTOS-1:0][3:0]  file_sibling;
  logic [PROTOS-1:0]       file_has_sibling;
  logic [PROTOS-1:0]       file_separated;
  logic [PROTOS-1:0][16:0] file_m0;
  logic [PROTOS-1:0]       separation_met;
  logic [4:0]              count;
  logic [4:0]              sweep_count;

  // Clocks of the gated groups
  logic                    update_clk;
  logic                    update_busy;
  logic                    recip_busy;
  logic                    pass_clk;
  logic                    read_clk;
  logic                    emit_clk;
  logic                    sweep_clk;

  // Sweep and pass state
  logic                    current_last;
  logic [31:0]             current_ts;
  logic [4:0]              pass_sh2;
  logic [31:0]             pass_ts;
  logic                    pass_last;
  logic                    stream;
  logic                    pending;

  // Broadcast sequencer
  logic                    emit_active;
  logic [6:0]              emit_track;
  logic [3:0]              emit_k;

  // Update pipeline
  logic                    s1_valid;
  logic [3:0]              s1_k;
  logic [39:0]             s1_m0;
  logic [5:0]              s1_zeros;
  logic [3:0][5:0]         s1_shift;
  logic                    s1_zero;
  logic [5:0]              leading_zeros;
  logic [15:0]             normalized;

  logic                    s2_valid;
  logic [15:0]             s2_mantissa;
  logic [TAG_WIDTH-1:0]    s2_tag;

  logic                    recip_valid;
  logic [2*GROUPS-1:0][7:0] digit_one;
  logic [2*GROUPS-1:0][7:0] digit_two;
  logic [2*GROUPS-1:0][7:0] digit_negative;
  logic [2*GROUPS-1:0][8:0] recip_one;
  logic [2*GROUPS-1:0][8:0] recip_two;
  logic [2*GROUPS-1:0][8:0] recip_negative;
  logic [TAG_WIDTH-1:0]    recip_tag;
  logic [TAG_WIDTH:0]      back_tag;
  logic [TAG_WIDTH-1:0]    back_rest;
  logic [3:0]              r_k;
  logic [5:0]              r_zeros;
  logic                    r_zero;
  logic [6:0]              back_ts_shift;
  logic                    back_bound_over;
  logic [6:0]              pass_ts_limit;
  logic [3:0][6:0]         early_ts_shift;
  logic [62:0]             coarse_bound;
  logic [3:0][2:0]         fine_ts_shift;
  logic                    r_bound_over;
  logic [55:0]             ts_scaled;
  logic [4:0]              ts_top;
  logic                    pass_ts_zero;

  logic                    s11_valid;
  logic [3:0]              s11_k;
  logic [5:0]              s11_zeros;
  logic                    s11_zero;
  logic [55:0]             s11_bound;
  logic                    s11_bound_over;
  logic [55:0]             shift_sum;
  logic [55:0]             shift_carry;
  logic [56:0]             tc_sum;
  logic [56:0]             tc_carry;
  logic                    tc_below;

  logic                    s12_valid;
  logic [3:0]              s12_k;
  logic [5:0]              s12_zeros;
  logic                    s12_zero;
  logic                    s12_tc;
  logic [55:0]             s12_product;
  logic [55:0]             s12_product_copy;
  logic [5:0]              s12_shift;
  logic [55:0]             s12_above;
  logic [5:0]              round_shift;
  logic [55:0]             above_shift;
  logic [55:0]             shifted;
  logic [55:0]             big_mask;

  logic                    s13_valid;
  logic [3:0]              s13_k;
  logic                    s13_pass_last;
  logic                    s13_negative;
  logic                    s13_zero;
  logic [13:0]             s13_quotient;
  logic                    s13_big;
  logic                    s13_round_up;
  logic                    s13_tc;
  logic [11:0]             s13_y;
  logic [3:0]              s13_sibling;
  logic                    s13_has_sibling;
  logic                    s13_separated;

  // Decision
  logic signed [13:0]      quotient_value;
  logic signed [15:0]      moved_sum;
  logic signed [15:0]      moved_sum_low;
  logic signed [15:0]      moved_sum_high;
  logic signed [12:0]      still_low;
  logic signed [12:0]      still_high;
  logic                    moved_over;
  logic                    moved_under;
  logic signed [11:0]      moved;
  logic [11:0]             split_low;
  logic [11:0]             split_high;
  logic                    separated_next;
  logic                    small_shift;
  logic                    split;
  logic [4:0]              count_next;
  logic [11:0]             keep_y;
  logic [3:0]              keep_sibling;
  logic                    keep_has_sibling;
  logic                    keep_separated;
  logic                    pass_end;
  logic [11:0]             update_y;
  logic [3:0]              update_sibling;
  logic                    update_has_sibling;
  logic                    update_separated;

  // Separation walker
  logic                    walk_active;
  logic                    walk_sibling;
  logic [3:0]              walk_index;
  logic                    walk_start;
  logic [3:0]              file_index;
  logic                    start_delayed;
  logic                    check_valid;
  logic [3:0]              check_index;
  logic [11:0]             check_y;
  logic                    check_has_sibling;
  logic signed [12:0]      check_distance;

  // Emission
  logic                    emit_pipe;
  logic                    emit_file;
  logic                    emit_now;
  logic [3:0]              emit_index;
  logic [11:0]             emit_y;
  logic [6:0]              emit_slot;
  logic                    emit_last;
  logic                    sweep_begins;
  logic                    file_start;

  // Clamp a position to 12 bits
  function automatic logic [11:0] clamp_position(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7FF;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // Run the update pipeline's clock while an entry is in flight, and always in reset.
  // Every valid bit of the pipeline is in the enable, so that each one clocks in its own
  // trailing zero. The back delay line's valid bits are left out because they equal the
  // reciprocal's valid chain once the reset has flushed the line.
  assign update_busy = fin_valid | s1_valid | s2_valid | recip_busy | s11_valid | s12_valid | s13_valid;

  vtx_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_busy | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  // Take the pass constants with the first final sum
  vtx_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      ((fin_valid & (fin_k == 4'd0)) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_sh2 <= bc_sh2;
    pass_ts <= current_ts;
    pass_ts_limit <= 7'd70 - 7'(ts_top);
    pass_ts_zero <= current_ts == 32'd0;
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_last <= 1'b0;
      stream <= 1'b0;
    end else begin
      pass_last <= current_last;
      stream <= !current_last & nx_valid;
    end
  end

  // Stage 1: count leading zeros of M0
  always_comb begin
    leading_zeros = 6'd40;
    for (int i = 0; i < 40; i++) begin
      if (fin_m0[i]) begin
        leading_zeros = 6'(39 - i);
      end
    end
  end

  always_ff @(posedge update_clk) begin
    s1_k <= fin_k;
    s1_m0 <= fin_m0;
    s1_zeros <= leading_zeros;
    for (int quarter = 0; quarter < 4; quarter++) begin
      s1_shift[quarter] <= leading_zeros;
    end
    s1_zero <= fin_m0 == 40'd0;
  end

  // Stage 2: normalize M0 to a 16-bit mantissa, each quarter with its own copy of the shift
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_normalize
    assign normalized[4*quarter +: 4] = 4'((s1_m0 << s1_shift[quarter]) >> (24 + 4 * quarter));
  end

  always_ff @(posedge update_clk) begin
    s2_mantissa <= s1_zero ? 16'h8000 : normalized;
    s2_tag <= {s1_k, s1_zeros, s1_zero};
  end

  // Stages 3 to 10: reciprocal of the mantissa, with a copy of its digits for each slice of
  // the two multipliers
  vtx_proto_recip #(.COPIES(2 * GROUPS)) u_recip (
    .clk          (update_clk),
    .rst_n        (rst_n),
    .in_valid     (s2_valid),
    .in_mantissa  (s2_mantissa),
    .out_valid    (recip_valid),
    .out_one      (digit_one),
    .out_two      (digit_two),
    .out_negative (digit_negative),
    .busy         (recip_busy)
  );

  for (genvar copy = 0; copy < 2 * GROUPS; copy++) begin : g_digit
    assign recip_one[copy] = {1'b1, digit_one[copy]};
    assign recip_two[copy] = {1'b0, digit_two[copy]};
    assign recip_negative[copy] = {1'b0, digit_negative[copy]};
  end

  // Read M1 and M2 back from the accumulator two cycles before the reciprocal is ready
  vtx_delay #(.WIDTH(TAG_WIDTH + 1), .DEPTH(6)) u_back_delay (
    .clk (update_clk),
    .d   ({s2_valid, s2_tag}),
    .q   (back_tag)
  );

  assign {back_valid, back_rest} = back_tag;
  assign back_k = back_rest[TAG_WIDTH-1 -: 4];

  // Form the threshold's shift here and carry it with the tag, so that stage 11 starts
  // from a register
  assign back_ts_shift = 7'd69 - 7'(back_rest[TAG_WIDTH-5 -: 6]) - 7'(pass_sh2);
  assign back_bound_over = !pass_ts_zero & (back_ts_shift >= pass_ts_limit);

  vtx_delay #(.WIDTH(TAG_WIDTH + 1), .DEPTH(2)) u_tag_delay (
    .clk (update_clk),
    .d   ({back_bound_over, back_rest}),
    .q   ({r_bound_over, recip_tag})
  );

  // Shift the threshold by whole bytes a cycle ahead of stage 11, then by the last three bits.
  // Each quarter of either shift takes its own copy of the amount to bound the fan-out of
  // each flop.
  always_ff @(posedge update_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      early_ts_shift[quarter] <= back_ts_shift;
      fine_ts_shift[quarter] <= early_ts_shift[quarter][2:0];
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_coarse
    localparam int LOW = 16 * quarter;
    localparam int SIZE = (quarter == 3) ? 15 : 16;

    always_ff @(posedge update_clk) begin
      coarse_bound[LOW +: SIZE] <= SIZE'(({70'd0, pass_ts} << {early_ts_shift[quarter][6:3], 3'b000}) >> (7 + LOW));
    end
  end

  assign {r_k, r_zeros, r_zero} = recip_tag;

  // Stage 11: M1 x R0 and M2 x R0 in carry-save form
  vtx_proto_mul #(.A_WIDTH(40), .DIGITS(9), .A_SIGNED(1'b1), .GROUPS(GROUPS)) u_shift_mul (
    .clk        (update_clk),
    .a          (back_m1),
    .b_one      (recip_one[GROUPS-1:0]),
    .b_two      (recip_two[GROUPS-1:0]),
    .b_negative (recip_negative[GROUPS-1:0]),
    .sum        (shift_sum),
    .carry      (shift_carry)
  );

  vtx_proto_mul #(.A_WIDTH(40), .DIGITS(9), .A_SIGNED(1'b0), .WIDTH(57), .GROUPS(GROUPS)) u_tc_mul (
    .clk        (update_clk),
    .a          (back_m2),
    .b_one      (recip_one[2*GROUPS-1:GROUPS]),
    .b_two      (recip_two[2*GROUPS-1:GROUPS]),
    .b_negative (recip_negative[2*GROUPS-1:GROUPS]),
    .sum        (tc_sum),
    .carry      (tc_carry)
  );

  // The Tc test (V << sh2) > (TS << (16 + e0)) is made as V > floor(TS << (16 + e0 - sh2)),
  // which is exact for an integer V and keeps the wide shift off the multiplier output.
  // Find the leading one of the next threshold ahead of the pass
  always_comb begin
    ts_top = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (current_ts[i]) begin
        ts_top = 5'(i);
      end
    end
  end

  // The bound is (TS << (16 + e0 - sh2 + 14)) >> 14, one left shift for both signs of the
  // exponent. It reaches 2^56 exactly when the leading one of TS lands at bit 70.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_bound
    assign ts_scaled[14*quarter +: 14] = 14'((70'(coarse_bound) << fine_ts_shift[quarter]) >> (7 + 14 * quarter));
  end

  always_ff @(posedge update_clk) begin
    s11_k <= r_k;
    s11_zeros <= r_zeros;
    s11_zero <= r_zero;
    s11_bound <= ts_scaled;
    s11_bound_over <= r_bound_over;
  end

  // Stage 12: add the M1 rows, and compare the M2 rows with the bound. V - bound - 1 lies
  // within 57 bits, so V exceeds the bound exactly when the 57-bit sum of the rows and
  // ~bound is not negative.
  assign tc_below = 1'((tc_sum + tc_carry + ~{1'b0, s11_bound}) >> 56);

  // Mark the bits at and above the rounding shift 48 - zeros
  assign round_shift = 6'd48 - s11_zeros;
  assign above_shift = 56'hFF_FFFF_FFFF_FFFF << round_shift;

  always_ff @(posedge update_clk) begin
    s12_k <= s11_k;
    s12_zeros <= s11_zeros;
    s12_shift <= round_shift;
    s12_above <= above_shift;
    s12_zero <= s11_zero;
    s12_product <= shift_sum + shift_carry;
    s12_product_copy <= shift_sum + shift_carry;
    s12_tc <= !s11_bound_over & !tc_below;
  end

  // Stage 13: shift for rounding to nearest even, and the file read. M1 x R0 is signed, so the
  // shift is arithmetic and rounds towards minus infinity before the round bit is added. The
  // range test, the round bit and the sticky bits take masks of the shift rather than the
  // shifted value, and a copy of the product of their own. The range test looks for all ones
  // or all zeros under the mask, which spares the sign bit a fan-out to every bit.
  assign shifted = 56'($signed(s12_product) >>> s12_shift);
  assign big_mask = s12_above << 14;

  always_ff @(posedge update_clk) begin
    s13_k <= s12_k;
    s13_pass_last <= 5'(s12_k) == sweep_count - 5'd1;
    s13_negative <= s12_product_copy[55];
    s13_zero <= s12_zero;
    s13_quotient <= shifted[14:1];
    s13_big <= !(&(s12_product_copy | ~big_mask) | !(|(s12_product_copy & big_mask)));
    s13_round_up <= |(s12_product_copy & s12_above & ~(s12_above << 1))
                  & (shifted[1] | |(s12_product_copy & ~s12_above));
    s13_tc <= s12_tc;
  end

  // Read the file for the update and for the separation walker. The walker also reads
  // these registers while no update is in flight, so they run on a clock of their own.
  always_ff @(posedge read_clk) begin
    s13_y <= file_y[file_index];
    s13_sibling <= file_sibling[file_index];
    s13_has_sibling <= file_has_sibling[file_index];
    s13_separated <= file_separated[file_index] | separation_met[file_index];
  end

  // Pipeline valids
  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
    end else begin
      s1_valid <= fin_valid;
      s2_valid <= s1_valid;
      s11_valid <= recip_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
    end
  end

  // Move the prototype by the rounded shift. A shift outside 14 bits always clamps. The two
  // halves of a split are summed beside the move and clamped by its range, rather than formed
  // from the clamped move, and the round bit enters every sum as a carry.
  assign moved_sum = 16'(signed'(s13_y)) + 16'(signed'(s13_quotient)) + 16'(s13_round_up);
  assign moved_sum_low = 16'(signed'(s13_y)) + 16'(signed'(s13_quotient)) + 16'(s13_round_up) - 16'(DELTA);
  assign moved_sum_high = 16'(signed'(s13_y)) + 16'(signed'(s13_quotient)) + 16'(s13_round_up) + 16'(DELTA);
  assign still_low = 13'(signed'(s13_y)) - 13'(DELTA);
  assign still_high = 13'(signed'(s13_y)) + 13'(DELTA);
  assign moved_over = s13_big ? !s13_negative : (moved_sum > 16'sd2047);
  assign moved_under = s13_big ? s13_negative : (moved_sum < -16'sd2048);

  always_comb begin
    if (s13_zero) begin
      moved = s13_y;
      split_low = clamp_position(still_low);
      split_high = clamp_position(still_high);
    end else if (moved_over) begin
      moved = 12'sd2047;
      split_low = 12'(2047 - DELTA);
      split_high = 12'sd2047;
    end else if (moved_under) begin
      moved = -12'sd2048;
      split_low = -12'sd2048;
      split_high = 12'(-2048 + DELTA);
    end else begin
      moved = moved_sum[11:0];
      split_low = clamp_position(moved_sum_low[12:0]);
      split_high = clamp_position(moved_sum_high[12:0]);
    end
  end

  // Apply the split rule. The bound on the shift is tested on the quotient, one lower where
  // the round bit is set, so that no sum lies in this path.
  assign quotient_value = signed'(s13_quotient);
  assign separated_next = s13_separated;
  assign small_shift = !s13_big & (s13_round_up ? (quotient_value <= SHIFT_LIMIT - 14'sd1) & (quotient_value >= -SHIFT_LIMIT - 14'sd1)
                                                : (quotient_value <= SHIFT_LIMIT) & (quotient_value >= -SHIFT_LIMIT));
  assign split = s13_valid & !pass_last & (count < 5'd16) & !s13_zero & s13_tc
               & small_shift & separated_next;
  assign count_next = count + 5'(split);

  assign keep_y = split ? split_low : moved;
  assign keep_sibling = split ? count[3:0] : s13_sibling;
  assign keep_has_sibling = split | s13_has_sibling;
  assign keep_separated = split ? 1'b0 : separated_next;
  assign pass_end = s13_valid & s13_pass_last;

  // Write the file: entry k gets its update, entry count the appended half.
  // The append slot is also written when there is no split, which is harmless
  // because it lies past the count, and keeps the gate enables on registers.
  // Flags of a split are the same for both halves, so every written entry takes them
  // from the update. Where no split is made the append slot takes them too, which is harmless.
  // An event starts only while no update is in flight, so the start shares the same data.
  assign update_y = ev_start ? 12'd0 : keep_y;
  assign update_sibling = ev_start ? 4'd0 : keep_sibling;
  assign update_has_sibling = !ev_start & keep_has_sibling;
  assign update_separated = !ev_start & keep_separated;

  for (genvar j = 0; j < PROTOS; j++) begin : g_entry
    logic        position_clk;
    logic        moment_clk;
    logic        is_update;
    logic [11:0] y_value;
    logic [3:0]  sibling_value;
    logic        has_sibling_value;
    logic        separated_value;
    logic [16:0] m0_value;

    assign is_update = (ev_start & (j == 0)) | (s13_valid & (s13_k == 4'(j)));

    vtx_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (is_update | (s13_valid & (count == 5'(j))) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (is_update) begin
        y_value <= update_y;
        sibling_value <= update_sibling;
      end else begin
        y_value <= split_high;
        sibling_value <= s13_k;
      end
      has_sibling_value <= update_has_sibling;
      separated_value <= update_separated;
    end

    vtx_clock_gate u_moment_gate (
      .clk         (clk),
      .enable      ((fin_valid & (fin_k == 4'(j))) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (moment_clk)
    );

    always_ff @(posedge moment_clk) begin
      m0_value <= fin_m0[32:16];
    end

    assign file_y[j] = y_value;
    assign file_sibling[j] = sibling_value;
    assign file_has_sibling[j] = has_sibling_value;
    assign file_separated[j] = separated_value;
    assign file_m0[j] = m0_value;
  end

  // Count the prototypes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd1;
      sweep_count <= 5'd1;
      upd_done <= 1'b0;
      upd_final <= 1'b0;
    end else begin
      if (ev_start) begin
        count <= 5'd1;
      end else begin
        count <= count_next;
      end
      if (ev_start) begin
        sweep_count <= 5'd1;
      end else if (upd_done) begin
        sweep_count <= count;
      end
      upd_done <= pass_end;
      upd_final <= pass_end & pass_last;
    end
  end

  // Find which prototypes lie at least SEPARATION from their sibling. The walk runs after
  // each pass, while the file holds the positions that the next pass calls old, and ends long
  // before that pass starts. It borrows the update's read port and stage 13 registers, and
  // takes two cycles an entry: the entry itself, then its sibling.
  assign walk_start = upd_done | start_delayed;
  assign file_index = s12_valid ? s12_k : (walk_sibling ? s13_sibling : walk_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      walk_active <= 1'b0;
      walk_sibling <= 1'b0;
      walk_index <= 4'd0;
      check_valid <= 1'b0;
    end else begin
      start_delayed <= ev_start;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_sibling <= 1'b0;
        walk_index <= 4'd0;
      end else if (walk_active) begin
        walk_sibling <= !walk_sibling;
        if (walk_sibling) begin
          walk_active <= walk_index != 4'd15;
          walk_index <= walk_index + 4'd1;
        end
      end
      check_valid <= walk_active & walk_sibling;
    end
  end

  // Clock the file read and the separation checks while the update or the walk needs them
  vtx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s12_valid | walk_active | check_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (walk_sibling) begin
      check_index <= walk_index;
      check_y <= s13_y;
      check_has_sibling <= s13_has_sibling;
    end
  end

  assign check_distance = 13'(signed'(check_y)) - 13'(signed'(s13_y));

  always_ff @(posedge read_clk) begin
    if (check_valid) begin
      separation_met[check_index] <= !check_has_sibling
                                   | (check_distance >= 13'(SEPARATION))
                                   | (check_distance <= -13'(SEPARATION));
    end
  end

  // Choose what to broadcast: the first track of a streamed sweep comes from
  // the decision stage, everything else from the file.
  assign emit_pipe = s13_valid & stream;
  assign emit_file = !emit_pipe & emit_active;
  assign emit_now = emit_pipe | emit_file;
  assign emit_index = emit_pipe ? s13_k : emit_k;
  assign emit_y = emit_pipe ? keep_y : file_y[emit_k];
  assign emit_slot = emit_pipe ? 7'd0 : emit_track;
  assign emit_last = emit_pipe ? (5'(s13_k) + 5'd1 == count_next) : (5'(emit_k) + 5'd1 == count);
  assign file_start = pending & nx_valid & !emit_pipe & !emit_active;
  assign sweep_begins = emit_now & (emit_slot == 7'd0) & (emit_index == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      nx_take <= 1'b0;
      emit_active <= 1'b0;
      pending <= 1'b0;
    end else begin
      bc_valid <= emit_now;
      nx_take <= sweep_begins;

      // Step through the file, prototype by prototype and track by track
      if (emit_pipe && pass_end) begin
        emit_active <= 1'b1;
        emit_track <= (count_next > sweep_count) ? 7'd0 : 7'd1;
        emit_k <= (count_next > sweep_count) ? 4'(sweep_count) : 4'd0;
      end else if (emit_file) begin
        if (emit_last) begin
          emit_k <= 4'd0;
          emit_track <= emit_track + 7'd1;
          emit_active <= emit_track != LAST_TRACK;
        end else begin
          emit_k <= emit_k + 4'd1;
        end
      end else if (file_start) begin
        emit_active <= 1'b1;
        emit_track <= 7'd0;
        emit_k <= 4'd0;
      end

      // Wait for constants where a sweep cannot stream behind the update
      if (ev_start) begin
        pending <= 1'b1;
      end else if (file_start) begin
        pending <= 1'b0;
      end else if (pass_end && !pass_last && !stream) begin
        pending <= 1'b1;
      end
    end
  end

  // Load the broadcast word in each cycle that emits
  vtx_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit_now | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    bc_k <= emit_index;
    bc_y <= emit_y;
    bc_first <= emit_index == 4'd0;
    bc_last <= emit_last;
    bc_sweep_first <= emit_slot == 7'd0;
    bc_sweep_last <= emit_slot == LAST_TRACK;
    bc_track <= emit_slot;
  end

  // Take the sweep constants as the sweep begins
  vtx_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_begins | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    bc_bm <= nx_bm;
    bc_te <= nx_te;
    bc_sh2 <= nx_sh2;
    bc_z0 <= nx_z0;
    current_ts <= nx_ts;
  end

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      current_last <= 1'b0;
    end else begin
      current_last <= nx_last;
    end
  end

  // Final list
  assign sweep_protos = sweep_count;
  assign list_count = count;
  assign list_y = file_y;
  assign list_m0 = file_m0;

`ifndef SYNTHESIS
  // Check the final sums from the first reset on
  // The random start state breaks this rule before reset, and the reset copy may read low
  // for up to three edges of it, so four low edges in a row mark the first reset.
  logic [2:0] reset_edges = 3'd0;
  logic       reset_seen = 1'b0;
  logic       fin_seen;
  logic [3:0] fin_previous;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : reset_edges + {2'd0, reset_edges != 3'd4};
    if (reset_edges == 3'd4) begin
      reset_seen <= 1'b1;
    end
    if (!rst_n) begin
      fin_seen <= 1'b0;
    end else begin
      fin_seen <= fin_valid;
    end
    fin_previous <= fin_k;
  end

  // Expect the final sums in index order on consecutive cycles
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && fin_valid && fin_k != 4'd0) begin
      assert (fin_seen && fin_k == fin_previous + 4'd1);
    end
  end
`endif

endmodule
