// Input merger

module vtx_merger
  import vtx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       link_valid,
  input  logic [1:0][63:0] link_data,
  input  logic [1:0]       link_last,
  input  logic [1:0]       link_user,
  output logic [1:0]       link_ready,
  output logic [1:0]       link_granted,
  input  logic             cfg_valid,
  input  logic             ld_slot,
  input  logic             ld_free,
  output logic             ld_start,
  output logic             ld_done,
  output logic [8:0]       ld_count,
  output logic [21:0]      ld_id,
  output logic             ld_over,
  output logic             ld_framing,
  output logic [11:0]      bank_write,
  output logic [5:0][5:0]  bank_addr,
  output logic [5:0][19:0] bank_data,
  output logic [7:0]       framing_count,
  output logic [7:0]       over_count
);

  localparam logic [8:0] TRACK_LIMIT = 9'(TRACKS);

  typedef enum logic [1:0] {
    IDLE,
    PACKET,
    DRAIN,
    GUARD
  } state_t;

  logic             gated_clk;
  logic             busy;
  state_t           state;
  logic             grant;
  logic             last_link;
  logic             slot;
  logic [1:0]       drain_count;
  logic             framing_flag;

  logic             may_grant;
  logic [1:0]       offer;
  logic             pick;
  logic             take_idle;
  logic             take_packet;
  logic             cut;
  logic             select;
  logic             head_user;
  logic             head_last;
  logic             pop;

  logic             beat_valid;
  logic             beat_first;
  logic [63:0]      beat_data;

  logic [8:0]       track_count;
  logic [2:0]       track_bank;
  logic [5:0]       track_word;
  logic             over_flag;

  logic [8:0]       base_count;
  logic [2:0]       base_bank;
  logic [5:0]       base_word;
  logic             base_over;
  logic             valid_low;
  logic             valid_high;
  logic             write_low;
  logic             write_high;
  logic [8:0]       middle_count;
  logic [2:0]       middle_bank;
  logic [5:0]       middle_word;
  logic [5:0]       position_write;
  logic [5:0][5:0]  position_addr;
  logic [5:0][19:0] position_data;

  logic [11:0]      stage_write;
  logic [5:0][5:0]  stage_addr;
  logic [5:0][19:0] stage_data;

  // Run the clock while a beat, a packet or a write is in progress
  assign busy = !rst_n
              | ((|link_valid) & cfg_valid & ld_free)
              | (|offer)
              | (state != IDLE)
              | beat_valid
              | (|stage_write)
              | (|bank_write)
              | ld_start
              | ld_done;

  vtx_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Register the permission to grant, which keeps the slot state off the path to the
  // receivers. It is late by a cycle at most, because ld_free falls only after a grant
  // and cfg_valid only in reset.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      may_grant <= 1'b0;
    end else begin
      may_grant <= cfg_valid & ld_free;
    end
  end

  // Pick a link round-robin when idle
  assign offer = link_valid & {2{may_grant}};
  assign pick = (offer == 2'b11) ? !last_link : offer[1];
  assign take_idle = (state == IDLE) & (|offer);

  // Follow the granted link inside a packet
  assign select = (state == IDLE) ? pick : grant;
  assign head_user = link_user[select];
  assign head_last = link_last[select];
  assign take_packet = (state == PACKET) & link_valid[grant] & !link_user[grant];
  assign cut = (state == PACKET) & link_valid[grant] & link_user[grant];
  assign pop = take_idle | take_packet;

  assign link_ready[0] = pop & (select == 1'b0);
  assign link_ready[1] = pop & (select == 1'b1);

  // Tell each receiver whether its packet is open, so that a waiting link holds back
  assign link_granted[0] = (state == PACKET) & (grant == 1'b0);
  assign link_granted[1] = (state == PACKET) & (grant == 1'b1);

  // Step the packet state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      grant <= 1'b0;
      last_link <= 1'b1;
      slot <= 1'b0;
      drain_count <= 2'd0;
      framing_flag <= 1'b0;
      ld_start <= 1'b0;
      ld_done <= 1'b0;
      framing_count <= 8'd0;
      over_count <= 8'd0;
    end else begin
      ld_start <= 1'b0;
      ld_done <= 1'b0;
      case (state)
        IDLE: begin
          if (take_idle) begin
            last_link <= pick;
            if (head_user) begin
              grant <= pick;
              slot <= ld_slot;
              framing_flag <= 1'b0;
              ld_start <= 1'b1;
              drain_count <= 2'd2;
              state <= head_last ? DRAIN : PACKET;
            end else if (framing_count != 8'hFF) begin
              framing_count <= framing_count + 8'd1;
            end
          end
        end
        PACKET: begin
          drain_count <= 2'd2;
          if (cut) begin
            framing_flag <= 1'b1;
            state <= DRAIN;
          end else if (take_packet && head_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          // Hold the end of the packet until its last write has reached the banks
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            ld_done <= 1'b1;
            state <= GUARD;
            if (over_flag && over_count != 8'hFF) begin
              over_count <= over_count + 8'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ld_framing = framing_flag;

  // Register the accepted beat
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= take_packet | (take_idle & head_user);
      beat_first <= take_idle & head_user;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      beat_data <= link_data[select];
    end
  end

  // Number the valid halves, low half first
  assign base_count = beat_first ? 9'd0 : track_count;
  assign base_bank = beat_first ? 3'd0 : track_bank;
  assign base_word = beat_first ? 6'd0 : track_word;
  assign base_over = beat_first ? 1'b0 : over_flag;
  assign valid_low = beat_data[20];
  assign valid_high = beat_data[52];

  assign write_low = valid_low & (base_count != TRACK_LIMIT);
  assign middle_count = base_count + {8'd0, write_low};
  assign middle_bank = !write_low ? base_bank : (base_bank == 3'd5) ? 3'd0 : base_bank + 3'd1;
  assign middle_word = (write_low && base_bank == 3'd5) ? base_word + 6'd1 : base_word;
  assign write_high = valid_high & (middle_count != TRACK_LIMIT);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      track_count <= 9'd0;
      track_bank <= 3'd0;
      track_word <= 6'd0;
      over_flag <= 1'b0;
      ld_id <= 22'd0;
    end else if (beat_valid) begin
      track_count <= middle_count + {8'd0, write_high};
      if (write_high) begin
        track_bank <= (middle_bank == 3'd5) ? 3'd0 : middle_bank + 3'd1;
        track_word <= (middle_bank == 3'd5) ? middle_word + 6'd1 : middle_word;
      end else begin
        track_bank <= middle_bank;
        track_word <= middle_word;
      end
      over_flag <= base_over | (valid_low & !write_low) | (valid_high & !write_high);
      if (beat_first) begin
        ld_id <= {beat_data[63:53], beat_data[31:21]};
      end
    end
  end

  assign ld_count = track_count;
  assign ld_over = over_flag;

  // Steer track n to bank n mod 6, word n div 6
  always_comb begin
    for (int p = 0; p < SLOT_BANKS; p++) begin
      if (write_low && base_bank == 3'(p)) begin
        position_write[p] = 1'b1;
        position_addr[p] = base_word;
        position_data[p] = beat_data[19:0];
      end else begin
        position_write[p] = write_high && middle_bank == 3'(p);
        position_addr[p] = middle_word;
        position_data[p] = beat_data[51:32];
      end
    end
  end

  // Register the write bus
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_write <= 12'd0;
    end else begin
      stage_write <= {position_write & {6{beat_valid & slot}}, position_write & {6{beat_valid & !slot}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      stage_addr <= position_addr;
      stage_data <= position_data;
    end
  end

  // Add one register towards the far banks, which sit across the die
  logic [5:0]       far_write;
  logic [2:0][5:0]  far_addr;
  logic [2:0][19:0] far_data;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      far_write <= 6'd0;
    end else begin
      far_write <= {stage_write[11:9], stage_write[5:3]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|stage_write) begin
      far_addr <= stage_addr[5:3];
      far_data <= stage_data[5:3];
    end
  end

  assign bank_write = {far_write[5:3], stage_write[8:6], far_write[2:0], stage_write[2:0]};
  assign bank_addr = {far_addr, stage_addr[2:0]};
  assign bank_data = {far_data, stage_data[2:0]};

endmodule
