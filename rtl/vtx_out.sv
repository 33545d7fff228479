// Output assembler

module vtx_out
  import vtx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_ahead_n,
  input  logic              test_enable,
  input  logic              closed_next,
  input  logic              ev_ready,
  output logic              ev_take,
  input  logic              ev_slot,
  input  logic [21:0]       ev_id,
  input  logic [8:0]        ev_count,
  input  logic              ev_over,
  input  logic              ev_framing,
  input  logic              ev_capped,
  input  logic [31:0]       ev_cutoff,
  input  logic [5:0]        ev_sweeps,
  input  logic [11:0]       ev_sweep_cycles,
  input  logic [11:0]       ev_fill_cycles,
  input  logic [5:0]        ev_turn_cycles,
  input  logic [5:0]        ev_turn_max,
  input  logic [17:0]       ev_total_cycles,
  input  logic [4:0]        fin_count,
  input  logic [15:0][11:0] fin_y,
  input  logic [15:0][16:0] fin_m0,
  output logic              out_done,
  output logic [31:0]       events_sent,
  output logic [11:0]       bank_read,
  output logic [5:0]        bank_addr,
  input  logic [11:0][19:0] bank_data,
  output logic [63:0]       res_tdata,
  output logic              res_tvalid,
  output logic              res_tlast,
  output logic              res_tuser,
  input  logic              res_tready
);

  typedef enum logic [2:0] {
    HEADER0,
    HEADER1,
    VERTEX,
    TRACK,
    FLUSH
  } phase_t;

  logic              rst_n;
  logic              pipe_rst_n;
  logic              count_rst_n;
  logic              gated_clk;
  logic              busy;
  logic              running;
  logic              reset_flag;
  logic [7:0]        event_number;

  // event copy
  logic              slot;
  logic [8:0]        track_total;
  logic [4:0]        vertex_total;
  logic [31:0]       cutoff;
  logic [53:0]       header0;
  logic [53:0]       header1;
  logic [15:0][11:0] vertex_y;
  logic [15:0][16:0] vertex_m0;

  // Copy the core reset into local flops for the control, the track pipeline and the count
  // Each copy is loaded from the synchronizer's stage ahead of the logic reset, and so
  // changes in the same cycles as the reset of every other unit.
  always_ff @(posedge clk) begin
    rst_n <= rst_ahead_n;
    pipe_rst_n <= rst_ahead_n;
    count_rst_n <= rst_ahead_n;
  end

  // Run the clock from the offer of an event until its packet has left
  // It also runs while the port closes, so that the port register takes the flag from the
  // power-up state, in which the unit may be idle with its valid high.
  assign busy = !rst_n | closed_next | running | ev_ready | ev_take | out_done;

  vtx_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Take the final list and statistics when free
  logic take;
  logic last_transfer;

  assign take = ev_ready & !running & !ev_take & !out_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ev_take <= 1'b0;
      out_done <= 1'b0;
      reset_flag <= 1'b1;
      event_number <= 8'd0;
    end else begin
      ev_take <= take;
      out_done <= last_transfer;
      if (take) begin
        running <= 1'b1;
        reset_flag <= 1'b0;
        event_number <= event_number + 8'd1;
      end else if (out_done) begin
        running <= 1'b0;
      end
    end
  end

  // Count the results sent in full
  always_ff @(posedge gated_clk) begin
    if (!count_rst_n) begin
      events_sent <= 32'd0;
    end else if (out_done) begin
      events_sent <= events_sent + 32'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      slot <= ev_slot;
      track_total <= ev_count;
      vertex_total <= fin_count;
      cutoff <= ev_cutoff;
      header0 <= {ev_capped, reset_flag, ev_framing, ev_over, ev_sweeps, fin_count, ev_count, event_number, ev_id};
      header1 <= {ev_total_cycles, ev_turn_max, ev_turn_cycles, ev_fill_cycles, ev_sweep_cycles};
      vertex_y <= fin_y;
      vertex_m0 <= fin_m0;
    end
  end

  // Track issue: one comparison per cycle, one bank read per track
  logic [1:0] issue_wait;
  logic [8:0] issue_track;
  logic [2:0] issue_bank;
  logic [5:0] issue_word;
  logic [3:0] issue_vertex;
  logic [3:0] issue_field;
  logic [1:0] credits;
  logic       issue_open;
  logic       group_start;
  logic       issue;
  logic       issue_last_vertex;
  logic       fifo_pop;

  assign issue_open = running & (issue_wait == 2'd0) & (issue_track != track_total);
  assign group_start = (issue_vertex == 4'd0) & (issue_field == 4'd0);
  assign issue = issue_open & (!group_start | (credits != 2'd0));
  assign issue_last_vertex = issue_vertex == 4'(vertex_total - 5'd1);

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      issue_wait <= 2'd2;
      issue_track <= 9'd0;
      issue_bank <= 3'd0;
      issue_word <= 6'd0;
      issue_vertex <= 4'd0;
      issue_field <= 4'd0;
      credits <= 2'd2;
    end else if (take) begin
      issue_wait <= 2'd2;
      issue_track <= 9'd0;
      issue_bank <= 3'd0;
      issue_word <= 6'd0;
      issue_vertex <= 4'd0;
      issue_field <= 4'd0;
      credits <= 2'd2;
    end else begin
      // Wait for the banks to change owner
      if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end
      credits <= credits - {1'b0, issue & group_start} + {1'b0, fifo_pop};
      if (issue) begin
        if (issue_last_vertex) begin
          issue_vertex <= 4'd0;
          issue_track <= issue_track + 9'd1;
          issue_field <= (issue_field == 4'd11) ? 4'd0 : issue_field + 4'd1;
          if (issue_bank == 3'd5) begin
            issue_bank <= 3'd0;
            issue_word <= issue_word + 6'd1;
          end else begin
            issue_bank <= issue_bank + 3'd1;
          end
        end else begin
          issue_vertex <= issue_vertex + 4'd1;
        end
      end
    end
  end

  // Request the track's word on its first comparison
  logic issue_read;

  assign issue_read = issue & (issue_vertex == 4'd0);

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      bank_read <= 12'd0;
    end else begin
      for (int i = 0; i < 2 * SLOT_BANKS; i++) begin
        bank_read[i] <= issue_read && (i / SLOT_BANKS == int'(slot)) && (i % SLOT_BANKS == int'(issue_bank));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_read) begin
      bank_addr <= issue_word;
    end
  end

  // Delay the comparison tags by the request, bank and capture registers
  localparam int TAG_DELAY = 4;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       last_track;
    logic [3:0] vertex;
  } tag_t;

  logic [TAG_DELAY-1:0] tag_valid;
  tag_t                 tag [TAG_DELAY];
  tag_t                 tag_issue;

  assign tag_issue.first = issue_vertex == 4'd0;
  assign tag_issue.last = issue_last_vertex;
  assign tag_issue.last_track = issue_track == track_total - 9'd1;
  assign tag_issue.vertex = issue_vertex;

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DELAY-2:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag[0].first <= tag_issue.first;
    tag[0].last <= tag_issue.last;
    tag[0].last_track <= tag_issue.last_track;
    tag[0].vertex <= tag_issue.vertex;
    for (int i = 1; i < TAG_DELAY; i++) begin
      tag[i].first <= tag[i-1].first;
      tag[i].last <= tag[i-1].last;
      tag[i].last_track <= tag[i-1].last_track;
      tag[i].vertex <= tag[i-1].vertex;
    end
  end

  // Capture the word from the bank that was read, with the read select delayed to match
  logic [1:0][11:0] read_select;
  logic [19:0]      track_word;
  logic [19:0]      bank_word;

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= {read_select[0], bank_read};
    end
  end

  always_comb begin
    bank_word = 20'd0;
    for (int i = 0; i < 2 * SLOT_BANKS; i++) begin
      bank_word = bank_word | (bank_data[i] & {20{read_select[1][i]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|read_select[1]) begin
      track_word <= bank_word;
    end
  end

  // Select the vertex of this comparison
  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic        select_last_track;
  logic [3:0]  select_vertex;
  logic [11:0] select_z;
  logic [7:0]  select_w;
  logic [11:0] select_y;

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= tag_valid[TAG_DELAY-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    select_first <= tag[TAG_DELAY-1].first;
    select_last <= tag[TAG_DELAY-1].last;
    select_last_track <= tag[TAG_DELAY-1].last_track;
    select_vertex <= tag[TAG_DELAY-1].vertex;
    select_z <= track_word[11:0];
    select_w <= track_word[19:12];
    select_y <= vertex_y[tag[TAG_DELAY-1].vertex];
  end

  // Form |z - y| from both differences in parallel
  logic [12:0] difference_up;
  logic [11:0] difference_down;
  logic        distance_valid;
  logic        distance_first;
  logic        distance_last;
  logic        distance_last_track;
  logic [3:0]  distance_vertex;
  logic [7:0]  distance_w;
  logic [11:0] distance;

  assign difference_up = {select_z[11], select_z} - {select_y[11], select_y};
  assign difference_down = select_y - select_z;

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= select_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    distance_first <= select_first;
    distance_last <= select_last;
    distance_last_track <= select_last_track;
    distance_vertex <= select_vertex;
    distance_w <= select_w;
    distance <= difference_up[12] ? difference_down : difference_up[11:0];
  end

  // Keep the nearest vertex, the lowest index on a tie
  logic [11:0] best_distance;
  logic [3:0]  best_vertex;
  logic        nearer;
  logic        nearest_valid;
  logic        nearest_last_track;
  logic [3:0]  nearest_vertex;
  logic [7:0]  nearest_w;
  logic [11:0] nearest_distance;
  logic [11:0] nearest_factor;

  assign nearer = distance_first | (distance < best_distance);

  always_ff @(posedge gated_clk) begin
    if (distance_valid && nearer) begin
      best_distance <= distance;
      best_vertex <= distance_vertex;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      nearest_valid <= 1'b0;
    end else begin
      nearest_valid <= distance_valid & distance_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    nearest_last_track <= distance_last_track;
    nearest_w <= distance_w;
    nearest_vertex <= nearer ? distance_vertex : best_vertex;
    nearest_distance <= nearer ? distance : best_distance;
    nearest_factor <= nearer ? distance : best_distance;
  end

  // Square the distance, then weight it, each over two stages
  logic [23:0] squared;
  logic [31:0] energy;
  logic [3:0]  energy_valid_line;
  logic [3:0]  energy_last_line;
  logic [3:0]  energy_vertex_line [4];
  logic [7:0]  square_w;
  logic        energy_valid;
  logic        energy_last_track;
  logic [3:0]  energy_vertex;

  // Square each half of the distance and multiply the halves
  // The product of the halves is taken in two slices of the low half and reads its own copy
  // of the distance, which halves the load on each distance flop. With one copy and a whole
  // 6 x 6 product, this first stage misses the clock.
  logic [11:0] high_square;
  logic [11:0] low_square;
  logic [8:0]  cross_upper;
  logic [8:0]  cross_lower;

  always_ff @(posedge gated_clk) begin
    high_square <= 12'(nearest_distance[11:6]) * 12'(nearest_distance[11:6]);
    low_square <= 12'(nearest_distance[5:0]) * 12'(nearest_distance[5:0]);
    cross_upper <= 9'(nearest_factor[11:6]) * 9'(nearest_factor[5:3]);
    cross_lower <= 9'(nearest_factor[11:6]) * 9'(nearest_factor[2:0]);
  end

  // Add the product of the halves twice
  always_ff @(posedge gated_clk) begin
    squared <= {high_square, low_square} + (24'(cross_upper) << 10) + (24'(cross_lower) << 7);
  end

  // Weight the square in radix-4 rows, with the digits of w encoded a cycle ahead
  logic [31:0] energy_sum;
  logic [31:0] energy_carry;

  vtx_booth_rows #(.A_WIDTH(24), .B_WIDTH(8)) u_weight (
    .clk       (gated_clk),
    .a         (squared),
    .b_early   (square_w),
    .sum_row   (energy_sum),
    .carry_row (energy_carry)
  );

  always_ff @(posedge gated_clk) begin
    energy <= energy_sum + energy_carry;
  end

  // Carry the tags beside the four multiplier stages
  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n) begin
      energy_valid_line <= 4'd0;
    end else begin
      energy_valid_line <= {energy_valid_line[2:0], nearest_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    energy_last_line <= {energy_last_line[2:0], nearest_last_track};
    energy_vertex_line[0] <= nearest_vertex;
    for (int i = 1; i < 4; i++) begin
      energy_vertex_line[i] <= energy_vertex_line[i-1];
    end
    square_w <= nearest_w;
  end

  assign energy_valid = energy_valid_line[3];
  assign energy_last_track = energy_last_line[3];
  assign energy_vertex = energy_vertex_line[3];

  // Pack twelve 5-bit fields to a beat
  logic [4:0]  field;
  logic [59:0] pack;
  logic [59:0] pack_next;
  logic [3:0]  pack_index;
  logic        pack_push;

  assign field = {energy > cutoff, energy_vertex};

  always_comb begin
    pack_next = pack;
    for (int f = 0; f < 12; f++) begin
      if (pack_index == 4'(f)) begin
        pack_next[5*f +: 5] = field;
      end
    end
  end

  assign pack_push = energy_valid & ((pack_index == 4'd11) | energy_last_track);

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n || take) begin
      pack <= 60'd0;
      pack_index <= 4'd0;
    end else if (energy_valid) begin
      if (pack_push) begin
        pack <= 60'd0;
        pack_index <= 4'd0;
      end else begin
        pack <= pack_next;
        pack_index <= pack_index + 4'd1;
      end
    end
  end

  // Hold finished track beats in two places, which the issue credits keep free
  // The places form a ring, so that a pop moves only the read pointer and the emit
  // stage stays off the enables of the wide entries.
  logic [1:0]  fifo_count;
  logic [60:0] fifo_entry [2];
  logic [60:0] fifo_head;
  logic        fifo_valid;
  logic        fifo_read;
  logic        fifo_write;

  assign fifo_valid = fifo_count != 2'd0;
  assign fifo_head = fifo_entry[fifo_read];

  always_ff @(posedge gated_clk) begin
    if (!pipe_rst_n || take) begin
      fifo_count <= 2'd0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, pack_push} - {1'b0, fifo_pop};
      fifo_read <= fifo_read ^ fifo_pop;
      fifo_write <= fifo_write ^ pack_push;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pack_push) begin
      fifo_entry[fifo_write] <= {energy_last_track, pack_next};
    end
  end

  // Emit header, vertex and track beats in order
  phase_t      phase;
  logic [3:0]  emit_vertex;
  logic        emit_valid;
  logic [65:0] emit_beat;
  logic        emit_advance;
  logic        emit_ready;
  logic        vertex_last;

  assign emit_advance = !emit_valid | emit_ready;
  assign vertex_last = emit_vertex == 4'(vertex_total - 5'd1);
  assign fifo_pop = emit_advance & (phase == TRACK) & fifo_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= FLUSH;
      emit_vertex <= 4'd0;
      emit_valid <= 1'b0;
    end else if (take) begin
      phase <= HEADER0;
      emit_vertex <= 4'd0;
      emit_valid <= 1'b0;
    end else if (emit_advance) begin
      emit_valid <= 1'b0;
      case (phase)
        HEADER0: begin
          emit_valid <= 1'b1;
          phase <= HEADER1;
        end
        HEADER1: begin
          emit_valid <= 1'b1;
          phase <= VERTEX;
        end
        VERTEX: begin
          emit_valid <= 1'b1;
          emit_vertex <= emit_vertex + 4'd1;
          if (vertex_last) begin
            phase <= (track_total == 9'd0) ? FLUSH : TRACK;
          end
        end
        TRACK: begin
          if (fifo_valid) begin
            emit_valid <= 1'b1;
            if (fifo_head[60]) begin
              phase <= FLUSH;
            end
          end
        end
        default: begin
          emit_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit_advance) begin
      case (phase)
        HEADER0: emit_beat <= {1'b1, 1'b0, 10'd0, header0};
        HEADER1: emit_beat <= {1'b0, 1'b0, 10'd0, header1};
        VERTEX: emit_beat <= {1'b0, vertex_last && track_total == 9'd0, 31'd0, vertex_m0[emit_vertex], emit_vertex, vertex_y[emit_vertex]};
        default: emit_beat <= {1'b0, fifo_head[60], 4'd0, fifo_head[59:0]};
      endcase
    end
  end

  // Result link: a port register with a skid register behind it
  // The next state is prepared from flops for both values of res_tready, which then only
  // selects at the port register, the skid flags and the port's valid flop. The port
  // register loads in four groups, each enabled from its own copy of the output valid flag,
  // so that ready meets no single wide enable net. The emit stage reads its own copy of the
  // skid flag to keep the wide offer mux off its path.
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 17;

  logic              out_valid;
  logic [GROUPS-1:0] out_valid_copy;
  logic [65:0]       out_beat;
  logic              out_last;
  logic [65:0]       skid_beat;
  logic              skid_valid;
  logic              skid_full;
  logic              port_valid;
  logic              transfer;
  logic              offer_valid;
  logic [65:0]       offer_beat;
  logic              load_ready;
  logic              valid_ready;
  logic              valid_stall;
  logic              skid_ready;
  logic              skid_stall;
  logic              valid_next;
  logic              skid_next;
  logic [GROUPS-1:0] group_load;

  assign emit_ready = !skid_full;
  assign transfer = port_valid & res_tready;

  // Offer the skid register first, else the emit register
  assign offer_valid = skid_valid | emit_valid;
  assign offer_beat = skid_valid ? skid_beat : emit_beat;

  // Prepare the next flags for a taken beat and for a stalled one
  assign load_ready = offer_valid & (!out_valid | port_valid);
  assign valid_ready = load_ready | (out_valid & !port_valid);
  assign valid_stall = out_valid | offer_valid;
  assign skid_ready = offer_valid & out_valid & !port_valid;
  assign skid_stall = offer_valid & out_valid;

  // Pick the outcome by the port's ready
  assign valid_next = res_tready ? valid_ready : valid_stall;
  assign skid_next = res_tready ? skid_ready : skid_stall;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_valid_copy <= '0;
      skid_valid <= 1'b0;
      skid_full <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
      out_valid_copy <= {GROUPS{valid_next}};
      skid_valid <= skid_next;
      skid_full <= skid_next;
      port_valid <= valid_next & !closed_next;
    end
  end

  // Load the skid register whenever it is free
  always_ff @(posedge gated_clk) begin
    if (!skid_valid) begin
      skid_beat <= emit_beat;
    end
  end

  // Load the port register when it is free or its beat is taken
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_load[g] = offer_valid & (!out_valid_copy[g] | transfer);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (group_load[i / GROUP_BITS]) begin
        out_beat[i] <= offer_beat[i];
      end
    end
  end

  // Reset the framing bits, so that no control output is unknown after reset
  // A copy of the last flag serves the logic here, so that the port flop drives the pin alone.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_beat[65:64] <= 2'b00;
      out_last <= 1'b0;
    end else if (group_load[GROUPS-1]) begin
      out_beat[65:64] <= offer_beat[65:64];
      out_last <= offer_beat[64];
    end
  end

  assign last_transfer = transfer & out_last;

  // Drive the port from flops; port_valid stays low while the logic behind it resets
  assign res_tvalid = port_valid;
  assign res_tdata = out_beat[63:0];
  assign res_tlast = out_beat[64];
  assign res_tuser = out_beat[65];

endmodule
