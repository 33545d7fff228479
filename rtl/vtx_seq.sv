// Sequencer

module vtx_seq
  import vtx_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [31:0]           cfg_t_start,
  input  logic [31:0]           cfg_t_stop,
  input  logic [15:0]           cfg_cool,
  input  logic [31:0]           cfg_cutoff,
  input  logic [5:0]            cfg_cap,
  output logic                  ld_slot,
  output logic                  ld_free,
  input  logic                  ld_start,
  input  logic                  ld_done,
  input  logic [8:0]            ld_count,
  input  logic [21:0]           ld_id,
  input  logic                  ld_over,
  input  logic                  ld_framing,
  output logic [1:0][1:0]       bank_owner,
  output logic                  lane_slot,
  output logic [SLOT_BANKS-1:0] lane_read,
  output logic [5:0]            lane_addr,
  output logic [LANES-1:0]      lane_keep,
  output logic                  lane_upper,
  output logic                  ev_start,
  output logic                  nx_valid,
  output logic [15:0]           nx_bm,
  output logic [4:0]            nx_te,
  output logic [4:0]            nx_sh2,
  output logic [16:0]           nx_z0,
  output logic [31:0]           nx_ts,
  output logic                  nx_last,
  input  logic                  nx_take,
  input  logic                  bc_valid,
  input  logic                  bc_first,
  input  logic [6:0]            bc_track,
  input  logic                  acc_first,
  input  logic                  fin_valid,
  input  logic [3:0]            fin_k,
  input  logic [4:0]            sweep_protos,
  input  logic                  gibbs_first,
  input  logic                  upd_done,
  input  logic                  upd_final,
  output logic                  ev_ready,
  input  logic                  ev_take,
  input  logic                  out_done,
  output logic                  ev_slot,
  output logic [21:0]           ev_id,
  output logic [8:0]            ev_count,
  output logic                  ev_over,
  output logic                  ev_framing,
  output logic                  ev_reset_flag,
  output logic                  ev_capped,
  output logic [31:0]           ev_cutoff,
  output logic [5:0]            ev_sweeps,
  output logic [11:0]           ev_sweep_cycles,
  output logic [11:0]           ev_fill_cycles,
  output logic [5:0]            ev_turn_cycles,
  output logic [5:0]            ev_turn_max,
  output logic [17:0]           ev_total_cycles
);

  localparam int SLOTS = 2;
  localparam int GROUPS = SLOT_BANKS / LANES;

  typedef enum logic [2:0] {
    EMPTY,
    LOADING,
    LOADED,
    ANNEALING,
    DONE,
    OUTPUT
  } slot_state_t;

  // Slots
  slot_state_t [SLOTS-1:0] slot_state;
  logic [SLOTS-1:0][31:0]  slot_t_start;
  logic [SLOTS-1:0][31:0]  slot_t_stop;
  logic [SLOTS-1:0][15:0]  slot_cool;
  logic [SLOTS-1:0][31:0]  slot_cutoff;
  logic [SLOTS-1:0][5:0]   slot_cap;
  logic [SLOTS-1:0][21:0]  slot_id;
  logic [SLOTS-1:0][8:0]   slot_count;
  logic [SLOTS-1:0]        slot_over;
  logic [SLOTS-1:0]        slot_framing;
  logic                    loading_slot;
  logic                    output_slot;
  logic                    anneal_slot;

  // Gated clocks
  logic                    schedule_clk;
  logic                    event_clk;
  logic                    run_clk;
  logic                    statistics_clk;
  logic                    result_clk;

  // Engine
  logic                    running;
  logic                    launch;
  logic                    finish;
  logic                    after_reset;
  logic [31:0]             temperature;
  logic [31:0]             stop_temperature;
  logic [15:0]             cool;
  logic [31:0]             cutoff;
  logic [5:0]              cap;
  logic [8:0]              track_count;
  logic [4:0]              sweep;
  logic                    calc_start;
  logic                    calc_done;
  logic [31:0]             calc_next;
  logic [5:0]              sweeps_run;

  // Statistics
  logic [17:0]             elapsed;
  logic [17:0]             first_time;
  logic [17:0]             gibbs_time;
  logic [17:0]             last_time;
  logic                    last_seen;
  logic                    last_accumulate;
  logic [17:0]             sweep_span;
  logic [17:0]             fill_span;
  logic [17:0]             turn_span;
  logic [5:0]              turn_clipped;
  logic [11:0]             sweep_cycles;
  logic [11:0]             fill_cycles;
  logic [5:0]              turn_cycles;
  logic [5:0]              turn_max;

  // Track reads
  logic                    track_read;
  logic [LANES-1:0]        keep_next;
  logic                    upper_now;
  logic [9:0]              read_base;
  logic                    read_upper;

  assign launch = !running & !ev_ready & (slot_state[anneal_slot] == LOADED);
  assign finish = running & upd_done & upd_final;

  // Load slots in turn
  assign ld_free = slot_state[ld_slot] == EMPTY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_slot <= 1'b0;
      loading_slot <= 1'b0;
      output_slot <= 1'b0;
      anneal_slot <= 1'b0;
      slot_state <= {EMPTY, EMPTY};
    end else begin
      if (ld_start) begin
        ld_slot <= !ld_slot;
        loading_slot <= ld_slot;
        slot_state[ld_slot] <= LOADING;
      end
      if (ld_done) begin
        slot_state[loading_slot] <= LOADED;
      end
      if (launch) begin
        slot_state[anneal_slot] <= ANNEALING;
      end
      if (finish) begin
        slot_state[anneal_slot] <= DONE;
      end
      if (ev_take) begin
        slot_state[anneal_slot] <= OUTPUT;
        anneal_slot <= !anneal_slot;
      end
      if (out_done) begin
        slot_state[output_slot] <= EMPTY;
        output_slot <= !output_slot;
      end
    end
  end

  // Copy the configuration and packet fields into the slot. Their gates open
  // only in the cycle of the load, so they stand in for the load enables.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        config_load;
    logic        packet_load;
    logic        config_clk;
    logic        packet_clk;
    logic [31:0] t_start_value;
    logic [31:0] t_stop_value;
    logic [15:0] cool_value;
    logic [31:0] cutoff_value;
    logic [5:0]  cap_value;
    logic [21:0] id_value;
    logic [8:0]  count_value;
    logic        over_value;
    logic        framing_value;

    assign config_load = ld_start & (ld_slot == 1'(slot));
    assign packet_load = ld_done & (loading_slot == 1'(slot));

    vtx_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load),
      .test_enable (test_enable),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      t_start_value <= cfg_t_start;
      t_stop_value <= cfg_t_stop;
      cool_value <= cfg_cool;
      cutoff_value <= cfg_cutoff;
      cap_value <= cfg_cap;
    end

    vtx_clock_gate u_packet_gate (
      .clk         (clk),
      .enable      (packet_load),
      .test_enable (test_enable),
      .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      id_value <= ld_id;
      count_value <= ld_count;
      over_value <= ld_over;
      framing_value <= ld_framing;
    end

    assign slot_t_start[slot] = t_start_value;
    assign slot_t_stop[slot] = t_stop_value;
    assign slot_cool[slot] = cool_value;
    assign slot_cutoff[slot] = cutoff_value;
    assign slot_cap[slot] = cap_value;
    assign slot_id[slot] = id_value;
    assign slot_count[slot] = count_value;
    assign slot_over[slot] = over_value;
    assign slot_framing[slot] = framing_value;
  end

  // Give each slot's banks to the merger, the lanes or the assembler
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owner
    always_comb begin
      case (slot_state[slot])
        EMPTY, LOADING: bank_owner[slot] = OWNER_LOAD;
        OUTPUT: bank_owner[slot] = OWNER_OUT;
        default: bank_owner[slot] = OWNER_LANES;
      endcase
    end
  end

  // Run one event at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ev_start <= 1'b0;
      calc_start <= 1'b0;
      nx_valid <= 1'b0;
      ev_ready <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      ev_start <= launch;
      calc_start <= 1'b0;
      if (launch) begin
        running <= 1'b1;
        calc_start <= 1'b1;
      end
      if (calc_done) begin
        nx_valid <= 1'b1;
      end
      if (nx_take) begin
        nx_valid <= 1'b0;
        if (!nx_last) begin
          calc_start <= 1'b1;
        end
      end
      if (finish) begin
        running <= 1'b0;
        ev_ready <= 1'b1;
      end
      if (ev_take) begin
        ev_ready <= 1'b0;
        after_reset <= 1'b0;
      end
    end
  end

  // Clock the schedule at launch and once a sweep
  vtx_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (launch | nx_take | calc_start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (schedule_clk)
  );

  // Count the sweeps
  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      sweep <= 5'd0;
      sweeps_run <= 6'd0;
    end else begin
      if (launch) begin
        sweep <= 5'd0;
        sweeps_run <= 6'd0;
      end
      if (nx_take) begin
        sweeps_run <= {1'b0, sweep} + 6'd1;
        if (!nx_last) begin
          sweep <= sweep + 5'd1;
        end
      end
    end
  end

  // Step the temperature schedule
  always_ff @(posedge schedule_clk) begin
    if (launch) begin
      temperature <= slot_t_start[anneal_slot];
    end else if (nx_take && !nx_last) begin
      temperature <= calc_next;
    end
  end

  // Copy the event's constants at launch, with the gate as the load enable
  vtx_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    stop_temperature <= slot_t_stop[anneal_slot];
    cool <= slot_cool[anneal_slot];
    cutoff <= slot_cutoff[anneal_slot];
    cap <= slot_cap[anneal_slot];
    track_count <= slot_count[anneal_slot];
  end

  // A sweep is the last at the stop temperature, at the cap, or at 32
  always_ff @(posedge schedule_clk) begin
    if (calc_start) begin
      nx_last <= (temperature <= stop_temperature)
               | ({1'b0, sweep} + 6'd1 >= cap)
               | (sweep == 5'(MAX_SWEEPS - 1));
    end
  end

  // Work out the next sweep's constants while this one runs
  vtx_seq_const u_const (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (calc_start),
    .temperature      (temperature),
    .cool             (cool),
    .cutoff           (cutoff),
    .done             (calc_done),
    .next_temperature (calc_next),
    .threshold        (nx_ts),
    .beta_mantissa    (nx_bm),
    .beta_exponent    (nx_te),
    .moment_shift     (nx_sh2),
    .outlier_weight   (nx_z0)
  );

  // Read each lane's track when the broadcast starts it. Lane j reads bank j,
  // and with three lanes bank j + 3 for the second half of its tracks.
  assign track_read = running & bc_valid & bc_first;
  assign lane_slot = anneal_slot;
  assign lane_addr = bc_track[5:0];
  assign upper_now = (GROUPS > 1) & bc_track[6];

  for (genvar bank = 0; bank < SLOT_BANKS; bank++) begin : g_read
    assign lane_read[bank] = track_read & ((bank >= LANES) == upper_now);
  end

  // Clock the cycle count and the track masks only while an event runs. The
  // lanes use the masks only with a broadcast, and broadcasts come between
  // launch and finish.
  vtx_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (running | launch | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  // Mask the track slots past the event's count, a cycle after the read
  // and so in line with the bank's read data
  always_ff @(posedge run_clk) begin
    read_base <= 10'(bc_track[5:0]) * 10'(SLOT_BANKS) + (upper_now ? 10'(LANES) : 10'd0);
    read_upper <= upper_now;
    lane_keep <= keep_next;
    lane_upper <= read_upper;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_keep
    logic [9:0] track_number;

    assign track_number = read_base + 10'(lane);
    assign keep_next[lane] = track_number < 10'(track_count);
  end

  // Time the sweep from the markers of the accumulators and lane 0
  assign last_accumulate = running & fin_valid & (5'(fin_k) == sweep_protos - 5'd1);
  assign sweep_span = elapsed - first_time + 18'd1;
  assign fill_span = elapsed - gibbs_time - 18'd1;
  assign turn_span = elapsed - last_time + 18'd1;
  assign turn_clipped = (turn_span > 18'd63) ? 6'd63 : turn_span[5:0];

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      elapsed <= 18'd0;
      last_seen <= 1'b0;
    end else begin
      if (launch) begin
        elapsed <= 18'd0;
        last_seen <= 1'b0;
      end else if (running) begin
        if (nx_take && sweep == 5'd0) begin
          elapsed <= 18'd1;
        end else if (elapsed != 18'h3_FFFF) begin
          elapsed <= elapsed + 18'd1;
        end
        if (last_accumulate) begin
          last_seen <= 1'b1;
        end
      end
    end
  end

  // Clock the sweep times only on their markers
  vtx_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (launch | acc_first | fin_valid | gibbs_first),
    .test_enable (test_enable),
    .gated_clk   (statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    if (launch) begin
      turn_cycles <= 6'd0;
      turn_max <= 6'd0;
    end else if (running) begin
      if (acc_first) begin
        first_time <= elapsed;
        fill_cycles <= (fill_span > 18'd4095) ? 12'hFFF : fill_span[11:0];
      end
      if (last_accumulate) begin
        last_time <= elapsed;
        sweep_cycles <= (sweep_span > 18'd4095) ? 12'hFFF : sweep_span[11:0];
      end
      if (gibbs_first) begin
        gibbs_time <= elapsed;
        if (last_seen) begin
          turn_cycles <= turn_clipped;
          if (turn_clipped > turn_max) begin
            turn_max <= turn_clipped;
          end
        end
      end
    end
  end

  // Hold the event's fields for the assembler, with the gate as the load enable
  vtx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    ev_slot <= anneal_slot;
    ev_id <= slot_id[anneal_slot];
    ev_count <= slot_count[anneal_slot];
    ev_over <= slot_over[anneal_slot];
    ev_framing <= slot_framing[anneal_slot];
    ev_reset_flag <= after_reset;
    // The last sweep's temperature is still held here: the cap ended it
    ev_capped <= !(temperature <= stop_temperature);
    ev_cutoff <= cutoff;
    ev_sweeps <= sweeps_run;
    ev_sweep_cycles <= sweep_cycles;
    ev_fill_cycles <= fill_cycles;
    ev_turn_cycles <= turn_cycles;
    ev_turn_max <= turn_max;
    ev_total_cycles <= elapsed;
  end

endmodule
