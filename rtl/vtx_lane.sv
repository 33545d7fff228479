// Gibbs lane

module vtx_lane
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bc_valid,
  input  logic [3:0]  bc_k,
  input  logic [11:0] bc_y,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic        bc_sweep_first,
  input  logic        bc_sweep_last,
  input  logic [15:0] bc_bm,
  input  logic [4:0]  bc_te,
  input  logic [4:0]  bc_sh2,
  input  logic [16:0] bc_z0,
  input  logic [11:0] track_z,
  input  logic [7:0]  track_w,
  output logic        mo_valid,
  output logic [3:0]  mo_k,
  output logic        mo_first,
  output logic        mo_last,
  output logic [30:0] mo_t0,
  output logic [30:0] mo_t1,
  output logic [30:0] mo_t2,
  output logic        gibbs_first
);

  // The bus is registered at the input. Phase 1 then runs in stages 1 to 11, with G in stage 10
  // and Z in stage 11. The buffer is a delay line behind stage 10, read at position K + 9, which is
  // where the first entry of a track stands when the reciprocal of its Z leaves the normalize
  // stage and vtx_recip.
  // te, sh2 and Z0 are taken from the input sample in later stages. This needs a sweep's first
  // track to start at least 11 cycles after the previous sweep's last prototype, which the
  // turnaround always gives. Everything that differs between tracks travels with the track.
  localparam int FRONT = 11;
  localparam int LINE_WIDTH = 30;
  localparam int RECIP_STAGES = 8;
  localparam int LINE_BASE = RECIP_STAGES + 2;
  localparam int LINE_DEPTH = LINE_BASE + PROTOS - 1;
  localparam int BACK = 8;
  localparam int TAG_WIDTH = 24;
  localparam int TAIL_GROUPS = $clog2(PROTOS);

  // Tail group g holds the line positions past LINE_BASE that only tracks of more than 2^g
  // prototypes read
  function automatic int tail_group(input int position);
    return $clog2(position - LINE_BASE + 1) - 1;
  endfunction

  logic gated_clk;
  logic lane_enable;
  logic busy;
  logic line_active;
  logic recip_busy;

  // Run the lane's clock while work is in flight, and always in reset
  assign lane_enable = bc_valid | busy | !rst_n;

  vtx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Phase 1

  logic [FRONT:0] front_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      front_valid <= '0;
    end else begin
      front_valid <= {front_valid[FRONT-1:0], bc_valid};
    end
  end

  logic [11:0] track_position;
  logic [15:0] track_bm;
  logic [7:0]  track_weight;
  logic [4:0]  track_sh2;
  logic [16:0] track_z0;
  logic [5:0]  track_shift;
  logic        track_sweep_first;
  logic        track_sweep_last;

  // Sample the track and the sweep fields with the first prototype of a track (input stage)
  always_ff @(posedge gated_clk) begin
    if (bc_valid && bc_first) begin
      track_position <= track_z;
      track_bm <= bc_bm;
      track_weight <= track_w;
      track_sh2 <= bc_sh2;
      track_z0 <= bc_z0;
      track_shift <= {1'b0, bc_te} + 6'd4;
      track_sweep_first <= bc_sweep_first;
      track_sweep_last <= bc_sweep_last;
    end
  end

  logic [11:0] input_y;
  logic        input_first;
  logic        input_last;

  always_ff @(posedge gated_clk) begin
    input_y <= bc_y;
    input_first <= bc_first;
    input_last <= bc_last;
  end


  // Form the distance and its size (stage 1)
  logic [12:0] difference;
  logic [11:0] difference_negated;
  logic [11:0] distance;
  logic        sign;
  logic        first;

  assign difference = {track_position[11], track_position} - {input_y[11], input_y};
  assign difference_negated = 12'({input_y[11], input_y} - {track_position[11], track_position});

  always_ff @(posedge gated_clk) begin
    sign <= difference[12];
    distance <= difference[12] ? difference_negated : difference[11:0];
    first <= input_first;
  end

  // Carry the track's fields to where they are used
  logic        sweep_start_9;
  logic        first_10;
  logic [11:0] distance_10;
  logic        sign_10;
  logic        last_11;
  logic        sweep_first_11;
  logic        sweep_last_11;
  logic [7:0]  weight_11;

  vtx_delay #(.WIDTH(1), .DEPTH(9)) u_start_delay (
    .clk (gated_clk),
    .d   (input_first & track_sweep_first),
    .q   (sweep_start_9)
  );

  vtx_delay #(.WIDTH(14), .DEPTH(9)) u_distance_delay (
    .clk (gated_clk),
    .d   ({first, distance, sign}),
    .q   ({first_10, distance_10, sign_10})
  );

  vtx_delay #(.WIDTH(11), .DEPTH(11)) u_track_delay (
    .clk (gated_clk),
    .d   ({input_last, track_sweep_first, track_sweep_last, track_weight}),
    .q   ({last_11, sweep_first_11, sweep_last_11, weight_11})
  );

  // Square the distance (stages 2 and 3) and scale the weight by the inverse temperature (stages 1
  // and 2)
  logic [23:0] square;
  logic [23:0] weight_beta;

  vtx_square #(.WIDTH(12)) u_square (
    .clk    (gated_clk),
    .a      (distance),
    .square (square)
  );

  vtx_mul #(.A_WIDTH(16), .B_WIDTH(8), .PIECES(2)) u_weight_beta (
    .clk     (gated_clk),
    .a       (track_bm),
    .b       (track_weight),
    .product (weight_beta)
  );

  // Form A = E x bm as (w x bm) x d^2 and scale it to a12 with 12 fractional bits (stages 4 to 6)
  logic [15:0] exponent_scaled;
  logic        exponent_over;

  vtx_booth_mul #(.A_WIDTH(24), .B_WIDTH(24), .SHIFT_WIDTH(6), .OUT_WIDTH(16)) u_exponent (
    .clk      (gated_clk),
    .a        (square),
    .b_early  (weight_beta),
    .shift    (track_shift),
    .shifted  (exponent_scaled),
    .overflow (exponent_over)
  );

  // Look up the table (stage 7)
  logic [5:0]  table_index;
  logic [16:0] table_base;
  logic [9:0]  table_step;
  logic [5:0]  remainder;
  logic [3:0]  integer_part;
  logic        saturated;

  assign table_index = exponent_scaled[11:6];

  always_ff @(posedge gated_clk) begin
    table_base <= EXP_TAB[table_index];
    table_step <= EXP_DIF[table_index];
    remainder <= exponent_scaled[5:0];
    integer_part <= exponent_scaled[15:12];
    saturated <= exponent_over;
  end

  // Interpolate between table entries (stages 8 and 9)
  logic [15:0] step_product;
  logic [16:0] table_base_9;
  logic [3:0]  integer_part_9;
  logic        saturated_9;

  vtx_mul #(.A_WIDTH(10), .B_WIDTH(6), .PIECES(2)) u_interpolate (
    .clk     (gated_clk),
    .a       (table_step),
    .b       (remainder),
    .product (step_product)
  );

  vtx_delay #(.WIDTH(22), .DEPTH(2)) u_base_delay (
    .clk (gated_clk),
    .d   ({table_base, integer_part, saturated}),
    .q   ({table_base_9, integer_part_9, saturated_9})
  );

  // Round the step, subtract it and shift by the integer part (stage 10)
  logic [16:0] mantissa;
  logic [16:0] gibbs;

  assign mantissa = table_base_9 - 17'((step_product + 16'd32) >> 6);

  always_ff @(posedge gated_clk) begin
    gibbs <= saturated_9 ? 17'd0 : mantissa >> integer_part_9;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      gibbs_first <= 1'b0;
    end else begin
      gibbs_first <= front_valid[9] & sweep_start_9;
    end
  end

  // Add G into the partition function, from Z0 at the first prototype (stage 11)
  logic [20:0] partition;
  logic [3:0]  last_k;

  always_ff @(posedge gated_clk) begin
    if (front_valid[10]) begin
      partition <= (first_10 ? 21'(track_z0) : partition) + 21'(gibbs);
      last_k <= first_10 ? 4'd0 : last_k + 4'd1;
    end
  end

  // Reciprocal of Z

  logic                 normal_valid;
  logic [15:0]          normal_mantissa;
  logic [TAG_WIDTH-1:0] normal_tag;
  logic [4:0]           leading_one;

  // Find the leading one of Z
  always_comb begin
    leading_one = '0;
    for (int i = 0; i < 21; i++) begin
      if (partition[i]) begin
        leading_one = 5'(i);
      end
    end
  end

  // Normalize Z to a 16-bit mantissa (stage 12)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= front_valid[FRONT] & last_11;
    end
  end

  always_ff @(posedge gated_clk) begin
    normal_mantissa <= 16'({partition, 15'd0} >> leading_one);
    normal_tag <= {leading_one, weight_11, track_sh2, sweep_first_11, sweep_last_11, last_k};
  end

  // A track with Z = 0 has G = 0 for every prototype, so its P is 0 whatever the reciprocal of
  // the zero mantissa gives
  logic                 recip_valid;
  logic [15:0]          recip_value;
  logic [TAG_WIDTH-1:0] recip_tag;

  vtx_recip #(.TAG_WIDTH(TAG_WIDTH), .STAGES(RECIP_STAGES)) u_recip (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .in_valid    (normal_valid),
    .in_mantissa (normal_mantissa),
    .in_tag      (normal_tag),
    .out_valid   (recip_valid),
    .out_recip   (recip_value),
    .out_tag     (recip_tag),
    .busy        (recip_busy)
  );

  // Buffer

  logic [LINE_WIDTH-1:0]  line [1:LINE_DEPTH];
  logic [LINE_WIDTH-1:0]  line_head [1:LINE_BASE];
  logic [TAIL_GROUPS-1:0] tail_open;
  logic [TAIL_GROUPS-1:0] tail_clk;

  // Open the tail groups that a track reads when its last prototype arrives, which is at least
  // 20 cycles before its first entry passes LINE_BASE. Keep them open until no track in the
  // lane is still to be read, so that a sweep of fewer prototypes close behind keeps them too.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tail_open <= '0;
    end else begin
      for (int g = 0; g < TAIL_GROUPS; g++) begin
        tail_open[g] <= (bc_valid & bc_last & (bc_k >= 4'(1 << g))) | (tail_open[g] & line_active);
      end
    end
  end

  // Gate each tail group behind the lane's own gate
  for (genvar g = 0; g < TAIL_GROUPS; g++) begin : g_tail_gate
    vtx_clock_gate u_tail_gate (
      .clk         (gated_clk),
      .enable      (tail_open[g]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk[g])
    );
  end

  // Shift G, |d| and the sign of d along the delay line. Every position holds the complement of
  // the one before, so that each flop's inverted output drives the next without an inverter.
  always_ff @(posedge gated_clk) begin
    line_head[1] <= ~{gibbs, distance_10, sign_10};
    for (int p = 2; p <= LINE_BASE; p++) begin
      line_head[p] <= ~line_head[p-1];
    end
  end

  for (genvar p = 1; p <= LINE_DEPTH; p++) begin : g_line
    if (p <= LINE_BASE) begin : g_head
      assign line[p] = line_head[p];
    end else begin : g_tail
      localparam int GROUP = tail_group(p);

      logic [LINE_WIDTH-1:0] entry;

      always_ff @(posedge tail_clk[GROUP]) begin
        entry <= ~line[p-1];
      end

      assign line[p] = entry;
    end
  end

  // Phase 2

  logic [4:0] tag_exponent;
  logic [7:0] tag_weight;
  logic [4:0] tag_sh2;
  logic       tag_sweep_first;
  logic       tag_sweep_last;
  logic [3:0] tag_last_k;

  assign {tag_exponent, tag_weight, tag_sh2, tag_sweep_first, tag_sweep_last, tag_last_k} = recip_tag;

  logic        track_active;
  logic [3:0]  track_count;
  logic [3:0]  track_last_k;
  logic [15:0] track_recip;
  logic [4:0]  track_exponent;
  logic [7:0]  track_read_weight;
  logic [4:0]  track_read_sh2;
  logic        track_read_sweep_first;
  logic        track_read_sweep_last;

  // Hold the track's reciprocal while its prototypes are read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      track_active <= 1'b0;
    end else if (recip_valid) begin
      track_active <= tag_last_k != 4'd0;
    end else if (track_active) begin
      track_active <= track_count != track_last_k;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (recip_valid) begin
      track_count <= 4'd1;
      track_last_k <= tag_last_k;
      track_recip <= recip_value;
      track_exponent <= tag_exponent;
      track_read_weight <= tag_weight;
      track_read_sh2 <= tag_sh2;
      track_read_sweep_first <= tag_sweep_first;
      track_read_sweep_last <= tag_sweep_last;
    end else if (track_active) begin
      track_count <= track_count + 4'd1;
    end
  end


  logic [3:0]            read_last_k;
  logic [LINE_WIDTH-1:0] read_entry;

  // Odd positions hold the complement
  assign read_last_k = recip_valid ? tag_last_k : track_last_k;
  assign read_entry = line[LINE_BASE + int'(read_last_k)] ^ {LINE_WIDTH{read_last_k[0]}};

  logic [BACK:0] back_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= {back_valid[BACK-1:0], recip_valid | track_active};
    end
  end

  // Read the buffer (stage P0)
  logic [16:0] read_gibbs;
  logic [11:0] read_distance;
  logic        read_sign;
  logic [15:0] read_recip;
  logic [3:0]  read_k;
  logic        read_sweep_first;
  logic        read_sweep_last;
  logic [4:0]  read_exponent;
  logic [7:0]  read_weight;
  logic [4:0]  read_sh2;

  always_ff @(posedge gated_clk) begin
    {read_gibbs, read_distance, read_sign} <= read_entry;
    read_k <= recip_valid ? 4'd0 : track_count;
    if (recip_valid) begin
      read_recip <= recip_value;
      read_exponent <= tag_exponent;
      read_weight <= tag_weight;
      read_sh2 <= tag_sh2;
      read_sweep_first <= tag_sweep_first;
      read_sweep_last <= tag_sweep_last;
    end else begin
      read_recip <= track_recip;
      read_exponent <= track_exponent;
      read_weight <= track_read_weight;
      read_sh2 <= track_read_sh2;
      read_sweep_first <= track_read_sweep_first;
      read_sweep_last <= track_read_sweep_last;
    end
  end

  // Carry the tags and the track's fields along phase 2
  logic [4:0] exponent_2;
  logic [7:0] weight_3;
  logic       sign_5;
  logic [4:0] sh2_5;

  vtx_delay #(.WIDTH(6), .DEPTH(BACK)) u_tag_delay (
    .clk (gated_clk),
    .d   ({read_k, read_sweep_first, read_sweep_last}),
    .q   ({mo_k, mo_first, mo_last})
  );

  vtx_delay #(.WIDTH(5), .DEPTH(2)) u_scale_delay (
    .clk (gated_clk),
    .d   (read_exponent),
    .q   (exponent_2)
  );

  vtx_delay #(.WIDTH(8), .DEPTH(3)) u_weight_delay (
    .clk (gated_clk),
    .d   (read_weight),
    .q   (weight_3)
  );

  vtx_delay #(.WIDTH(1), .DEPTH(5)) u_sign_delay (
    .clk (gated_clk),
    .d   (read_sign),
    .q   (sign_5)
  );

  vtx_delay #(.WIDTH(5), .DEPTH(5)) u_sh2_delay (
    .clk (gated_clk),
    .d   (read_sh2),
    .q   (sh2_5)
  );

  // Multiply G by the reciprocal and form u = w |d| (stages P1 and P2)
  logic [32:0] gibbs_recip;
  logic [19:0] weighted_distance;

  vtx_mul #(.A_WIDTH(17), .B_WIDTH(16), .PIECES(4)) u_gibbs_recip (
    .clk     (gated_clk),
    .a       (read_gibbs),
    .b       (read_recip),
    .product (gibbs_recip)
  );

  vtx_mul #(.A_WIDTH(12), .B_WIDTH(8), .PIECES(2)) u_weighted_distance (
    .clk     (gated_clk),
    .a       (read_distance),
    .b       (read_weight),
    .product (weighted_distance)
  );

  // Shift by e (stage P3). G never exceeds Z, so P = (G x R) >> e stays below 2^16 and the
  // limit to 65,535 can never act.
  logic [15:0] posterior_shifted;
  logic [15:0] posterior;
  logic [19:0] weighted_distance_3;
  logic [19:0] weighted_distance_4;

  assign posterior_shifted = 16'(gibbs_recip >> exponent_2);

  always_ff @(posedge gated_clk) begin
    posterior <= posterior_shifted;
    weighted_distance_3 <= weighted_distance;
  end

  vtx_delay #(.WIDTH(20), .DEPTH(1)) u_weighted_distance_delay (
    .clk (gated_clk),
    .d   (weighted_distance_3),
    .q   (weighted_distance_4)
  );

  // Form t0 = w P and P u (stages P4 and P5)
  logic [23:0] zeroth;
  logic [35:0] first_full;

  vtx_mul #(.A_WIDTH(16), .B_WIDTH(8), .PIECES(2)) u_zeroth (
    .clk     (gated_clk),
    .a       (posterior),
    .b       (weight_3),
    .product (zeroth)
  );

  vtx_mul #(.A_WIDTH(16), .B_WIDTH(20), .PIECES(4)) u_first (
    .clk     (gated_clk),
    .a       (posterior),
    .b       (weighted_distance_3),
    .product (first_full)
  );

  // Form P u^2 = t0 E and round it to nearest even at 2^sh2 (stages P6 to P8)
  vtx_mul_round #(.A_WIDTH(36), .B_WIDTH(20), .SHIFT_WIDTH(5), .OUT_WIDTH(31)) u_second (
    .clk     (gated_clk),
    .a       (first_full),
    .b_early (weighted_distance_4),
    .shift   (sh2_5),
    .rounded (mo_t2)
  );

  // Round the first moment to nearest even at 2^6 with the sign of d (stages P6 and P7), then
  // hold it inverted for the bus (stage P8). A negative term adds 33 to the complement of P u,
  // which is 32 - P u, and a tie leaves zeros below bit 6 and then loses its LSB.
  logic [36:0] first_biased;
  logic [30:0] first_high;
  logic        first_tie;
  logic [30:0] first_term;
  logic [30:0] first_term_inverted;
  logic [23:0] zeroth_8;

  assign first_biased = (sign_5 ? ~{1'b0, first_full} : {1'b0, first_full}) + (sign_5 ? 37'd33 : 37'd32);

  always_ff @(posedge gated_clk) begin
    first_high <= first_biased[36:6];
    first_tie <= first_biased[5:0] == '0;
  end

  always_ff @(posedge gated_clk) begin
    first_term <= {first_high[30:1], first_high[0] & !first_tie};
    first_term_inverted <= ~first_term;
  end

  vtx_delay #(.WIDTH(24), .DEPTH(3)) u_zeroth_delay (
    .clk (gated_clk),
    .d   (zeroth),
    .q   (zeroth_8)
  );

  // Drive the moment bus from the last stage's registers
  assign mo_t0 = 31'(zeroth_8);
  assign mo_t1 = ~first_term_inverted;
  assign mo_valid = back_valid[BACK];

  // Idle detection

  assign line_active = |front_valid | normal_valid | recip_busy | recip_valid | track_active;
  assign busy = line_active | gibbs_first | |back_valid;

`ifndef SYNTHESIS
  // Check the lane's input order from the first reset on
  // The random start state breaks these rules before reset, and the reset copy may read low
  // for up to three edges of it, so four low edges in a row mark the first reset.
  logic [2:0] reset_edges = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : reset_edges + {2'd0, reset_edges != 3'd4};
    if (reset_edges == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  // Expect the prototypes of a track in index order, one per cycle
  always_ff @(posedge gated_clk) begin
    if (reset_seen && rst_n && bc_valid) begin
      assert (bc_first == (bc_k == 4'd0));
    end
  end

  // Never start a track while the previous one is still being read
  always_ff @(posedge gated_clk) begin
    if (reset_seen && rst_n) begin
      assert (!(recip_valid && track_active));
    end
  end
`endif

endmodule
