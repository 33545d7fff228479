// Annealing engine test

`timescale 1ps/1ps

module tb_engine #(
  parameter int LANES = 6
);

  import vtx_pkg::*;

  localparam int PERIOD = 709;
  localparam int TRACK_SLOTS = TRACKS / LANES;
  localparam int BANKS = 2 * SLOT_BANKS;
  localparam int MAX_EVENTS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // Configuration and load side, driven by the test
  logic [31:0]       cfg_t_start = '0;
  logic [31:0]       cfg_t_stop = '0;
  logic [15:0]       cfg_cool = '0;
  logic [31:0]       cfg_cutoff = '0;
  logic [5:0]        cfg_cap = '0;
  logic              ld_slot;
  logic              ld_free;
  logic              ld_start = 1'b0;
  logic              ld_done = 1'b0;
  logic [8:0]        ld_count = '0;
  logic [21:0]       ld_id = '0;
  logic [BANKS-1:0]  load_write = '0;
  logic [5:0]        load_addr = '0;
  logic [19:0]       load_data = '0;

  // Assembler side, driven by the test
  logic              ev_ready;
  logic              ev_take = 1'b0;
  logic              out_done = 1'b0;
  logic              ev_slot;
  logic [21:0]       ev_id;
  logic [8:0]        ev_count;
  logic              ev_over;
  logic              ev_framing;
  logic              ev_reset_flag;
  logic [31:0]       ev_cutoff;
  logic [5:0]        ev_sweeps;
  logic [11:0]       ev_sweep_cycles;
  logic [11:0]       ev_fill_cycles;
  logic [5:0]        ev_turn_cycles;
  logic [5:0]        ev_turn_max;
  logic [17:0]       ev_total_cycles;

  // Engine: sequencer, prototype unit, broadcast registers, lanes, trees, accumulators and banks
  logic [1:0][1:0]   bank_owner;
  logic              lane_slot;
  logic [5:0]        lane_read;
  logic [5:0]        lane_addr;
  logic [LANES-1:0]  lane_keep;
  logic              lane_upper;
  logic [BANKS-1:0][19:0] bank_data;

  logic              ev_start;
  logic              nx_valid;
  logic [15:0]       nx_bm;
  logic [4:0]        nx_te;
  logic [4:0]        nx_sh2;
  logic [16:0]       nx_z0;
  logic [31:0]       nx_ts;
  logic              nx_last;
  logic              nx_take;
  logic [4:0]        sweep_protos;
  logic              upd_done;
  logic              upd_final;
  logic [4:0]        list_count;
  logic [15:0][11:0] list_y;
  logic [15:0][16:0] list_m0;
  logic [6:0]        bc_track;
  logic [LANES-1:0]  lane_gibbs_first;

  typedef struct packed {
    logic        valid;
    logic [3:0]  k;
    logic [11:0] y;
    logic        first;
    logic        last;
    logic        sweep_first;
    logic        sweep_last;
    logic [15:0] bm;
    logic [4:0]  te;
    logic [4:0]  sh2;
    logic [16:0] z0;
  } broadcast_t;

  broadcast_t proto_bc;
  broadcast_t stage_bc [2];

  logic              acc_first;
  logic              fin_valid;
  logic [3:0]        fin_k;
  logic [39:0]       fin_m0;
  logic [39:0]       back_m1;
  logic [39:0]       back_m2;
  logic              back_valid;
  logic [3:0]        back_k;

  vtx_seq #(.LANES(LANES)) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .cfg_t_start     (cfg_t_start),
    .cfg_t_stop      (cfg_t_stop),
    .cfg_cool        (cfg_cool),
    .cfg_cutoff      (cfg_cutoff),
    .cfg_cap         (cfg_cap),
    .ld_slot         (ld_slot),
    .ld_free         (ld_free),
    .ld_start        (ld_start),
    .ld_done         (ld_done),
    .ld_count        (ld_count),
    .ld_id           (ld_id),
    .ld_over         (1'b0),
    .ld_framing      (1'b0),
    .bank_owner      (bank_owner),
    .lane_slot       (lane_slot),
    .lane_read       (lane_read),
    .lane_addr       (lane_addr),
    .lane_keep       (lane_keep),
    .lane_upper      (lane_upper),
    .ev_start        (ev_start),
    .nx_valid        (nx_valid),
    .nx_bm           (nx_bm),
    .nx_te           (nx_te),
    .nx_sh2          (nx_sh2),
    .nx_z0           (nx_z0),
    .nx_ts           (nx_ts),
    .nx_last         (nx_last),
    .nx_take         (nx_take),
    .bc_valid        (proto_bc.valid),
    .bc_first        (proto_bc.first),
    .bc_track        (bc_track),
    .acc_first       (acc_first),
    .fin_valid       (fin_valid),
    .fin_k           (fin_k),
    .sweep_protos    (sweep_protos),
    .gibbs_first     (lane_gibbs_first[0]),
    .upd_done        (upd_done),
    .upd_final       (upd_final),
    .ev_ready        (ev_ready),
    .ev_take         (ev_take),
    .out_done        (out_done),
    .ev_slot         (ev_slot),
    .ev_id           (ev_id),
    .ev_count        (ev_count),
    .ev_over         (ev_over),
    .ev_framing      (ev_framing),
    .ev_reset_flag   (ev_reset_flag),
    .ev_cutoff       (ev_cutoff),
    .ev_sweeps       (ev_sweeps),
    .ev_sweep_cycles (ev_sweep_cycles),
    .ev_fill_cycles  (ev_fill_cycles),
    .ev_turn_cycles  (ev_turn_cycles),
    .ev_turn_max     (ev_turn_max),
    .ev_total_cycles (ev_total_cycles)
  );

  vtx_proto #(.LANES(LANES)) u_proto (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .ev_start       (ev_start),
    .nx_valid       (nx_valid),
    .nx_bm          (nx_bm),
    .nx_te          (nx_te),
    .nx_sh2         (nx_sh2),
    .nx_z0          (nx_z0),
    .nx_ts          (nx_ts),
    .nx_last        (nx_last),
    .nx_take        (nx_take),
    .fin_valid      (fin_valid),
    .fin_k          (fin_k),
    .fin_m0         (fin_m0),
    .back_valid     (back_valid),
    .back_k         (back_k),
    .back_m1        (back_m1),
    .back_m2        (back_m2),
    .sweep_protos   (sweep_protos),
    .upd_done       (upd_done),
    .upd_final      (upd_final),
    .bc_valid       (proto_bc.valid),
    .bc_k           (proto_bc.k),
    .bc_y           (proto_bc.y),
    .bc_first       (proto_bc.first),
    .bc_last        (proto_bc.last),
    .bc_sweep_first (proto_bc.sweep_first),
    .bc_sweep_last  (proto_bc.sweep_last),
    .bc_bm          (proto_bc.bm),
    .bc_te          (proto_bc.te),
    .bc_sh2         (proto_bc.sh2),
    .bc_z0          (proto_bc.z0),
    .bc_track       (bc_track),
    .list_count     (list_count),
    .list_y         (list_y),
    .list_m0        (list_m0)
  );

  // Two broadcast registers, as at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_bc[0].valid <= 1'b0;
      stage_bc[1].valid <= 1'b0;
    end else begin
      stage_bc[0].valid <= proto_bc.valid;
      stage_bc[1].valid <= stage_bc[0].valid;
    end
    stage_bc[0][$bits(broadcast_t)-2:0] <= proto_bc[$bits(broadcast_t)-2:0];
    stage_bc[1][$bits(broadcast_t)-2:0] <= stage_bc[0][$bits(broadcast_t)-2:0];
  end

  // Banks, loaded by the test through the load port
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vtx_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .owner       (bank_owner[b / SLOT_BANKS]),
      .load_write  (load_write[b]),
      .load_addr   (load_addr),
      .load_data   (load_data),
      .lane_read   (lane_read[b % SLOT_BANKS] & (lane_slot == 1'(b / SLOT_BANKS))),
      .lane_addr   (lane_addr),
      .out_read    (1'b0),
      .out_addr    (6'd0),
      .read_data   (bank_data[b])
    );
  end

  // Lanes
  logic [LANES-1:0]       mo_valid;
  logic [LANES-1:0][3:0]  mo_k;
  logic [LANES-1:0]       mo_first;
  logic [LANES-1:0]       mo_last;
  logic [LANES-1:0][30:0] mo_t0;
  logic [LANES-1:0][30:0] mo_t1;
  logic [LANES-1:0][30:0] mo_t2;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [19:0] track;

    assign track = bank_data[j + (lane_upper ? 3 : 0) + (lane_slot ? SLOT_BANKS : 0)];

    vtx_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (1'b0),
      .bc_valid       (stage_bc[1].valid),
      .bc_k           (stage_bc[1].k),
      .bc_y           (stage_bc[1].y),
      .bc_first       (stage_bc[1].first),
      .bc_last        (stage_bc[1].last),
      .bc_sweep_first (stage_bc[1].sweep_first),
      .bc_sweep_last  (stage_bc[1].sweep_last),
      .bc_bm          (stage_bc[1].bm),
      .bc_te          (stage_bc[1].te),
      .bc_sh2         (stage_bc[1].sh2),
      .bc_z0          (stage_bc[1].z0),
      .track_z        (track[11:0]),
      .track_w        (lane_keep[j] ? track[19:12] : 8'd0),
      .mo_valid       (mo_valid[j]),
      .mo_k           (mo_k[j]),
      .mo_first       (mo_first[j]),
      .mo_last        (mo_last[j]),
      .mo_t0          (mo_t0[j]),
      .mo_t1          (mo_t1[j]),
      .mo_t2          (mo_t2[j]),
      .gibbs_first    (lane_gibbs_first[j])
    );
  end

  // Reduction trees and accumulators
  logic [2:0]       sum_valid;
  logic [2:0][3:0]  sum_k;
  logic [2:0]       sum_first;
  logic [2:0]       sum_last;
  logic [2:0][33:0] sum;
  logic [2:0][LANES-1:0][30:0] terms;

  assign terms[0] = mo_t0;
  assign terms[1] = mo_t1;
  assign terms[2] = mo_t2;

  for (genvar m = 0; m < 3; m++) begin : g_reduce
    vtx_reduce #(.LANES(LANES), .SIGNED(m == 1)) u_reduce (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .in_valid    (mo_valid[0]),
      .in_k        (mo_k[0]),
      .in_first    (mo_first[0]),
      .in_last     (mo_last[0]),
      .in_terms    (terms[m]),
      .out_valid   (sum_valid[m]),
      .out_k       (sum_k[m]),
      .out_first   (sum_first[m]),
      .out_last    (sum_last[m]),
      .out_sum     (sum[m])
    );
  end

  vtx_accum u_accum (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .sum_valid   (sum_valid[0]),
    .sum_k       (sum_k[0]),
    .sum_first   (sum_first[0]),
    .sum_last    (sum_last[0]),
    .sum_m0      (sum[0]),
    .sum_m1      (sum[1]),
    .sum_m2      (sum[2]),
    .acc_first   (acc_first),
    .fin_valid   (fin_valid),
    .fin_k       (fin_k),
    .fin_m0      (fin_m0),
    .back_valid  (back_valid),
    .back_k      (back_k),
    .back_m1     (back_m1),
    .back_m2     (back_m2)
  );

  // Vectors
  int          file;
  int          events;
  logic [31:0] config_word [MAX_EVENTS][5];
  logic [21:0] event_id [MAX_EVENTS];
  int          event_tracks [MAX_EVENTS];
  logic [19:0] track_word [MAX_EVENTS][TRACKS];
  int          expect_sweeps [MAX_EVENTS];
  int          expect_count [MAX_EVENTS];
  logic [11:0] expect_y [MAX_EVENTS][16];
  logic [16:0] expect_m0 [MAX_EVENTS][16];
  int          expect_protos [MAX_EVENTS][32];

  longint      cycle = 0;
  int          errors = 0;
  int          results = 0;
  bit          corrupt = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    if ($fscanf(file, "%h\n", word) != 1) begin
      $display("ERROR: vector file ends early");
      $finish;
    end
    return word;
  endfunction

  // Measure each sweep at the accumulators and lane 0
  longint first_loop;
  longint last_loop = -1;
  longint gibbs_cycle;
  int     sweep_turn [MAX_EVENTS][32];
  int     sweep_fill [MAX_EVENTS][32];
  int     sweep_span [MAX_EVENTS][32];
  longint sweep_period [MAX_EVENTS][32];
  int     measured_sweeps = 0;
  int     measured_event = 0;
  int     turn_at [17];

  always @(negedge clk) begin
    if (rst_n) begin
      if (lane_gibbs_first[0]) begin
        gibbs_cycle = cycle;
        if (measured_sweeps > 0) begin
          sweep_turn[measured_event][measured_sweeps] = int'(cycle - last_loop);
        end else begin
          sweep_turn[measured_event][0] = 0;
        end
      end
      if (sum_valid[0] && sum_first[0] && sum_k[0] == 4'd0) begin
        first_loop = cycle + 1;
        sweep_fill[measured_event][measured_sweeps] = int'(first_loop - gibbs_cycle);
      end
      if (sum_valid[0] && sum_last[0] && 5'(sum_k[0]) == 5'(expect_protos[measured_event][measured_sweeps] - 1)) begin
        sweep_span[measured_event][measured_sweeps] = int'(cycle + 1 - first_loop + 1);
        sweep_period[measured_event][measured_sweeps] = (measured_sweeps > 0) ? cycle + 1 - last_loop : 0;
        last_loop = cycle + 1;
        measured_sweeps++;
      end
      if (upd_done && upd_final) begin
        measured_event++;
        measured_sweeps = 0;
      end
    end
  end

  // No control output may be unknown once reset has been applied
  bit       reset_seen = 0;
  bit [1:0] read_delay = 2'b00;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      if ($isunknown({ld_slot, ld_free, bank_owner, lane_slot, lane_read, ev_start, nx_valid, ev_ready,
                      proto_bc.valid, nx_take, upd_done, upd_final, sweep_protos, list_count,
                      acc_first, fin_valid, lane_gibbs_first[0], mo_valid[0], sum_valid[0]})) begin
        $display("ERROR cycle %0d: a control output is unknown after reset", cycle);
        errors++;
      end
      if (lane_read != 6'd0 && $isunknown(lane_addr)) begin
        $display("ERROR cycle %0d: bank read with an unknown address", cycle);
        errors++;
      end
      if (read_delay[1] && $isunknown(lane_keep)) begin
        $display("ERROR cycle %0d: track data with an unknown mask", cycle);
        errors++;
      end
    end
    read_delay = {read_delay[0], lane_read != 6'd0};
    if (!rst_n) begin
      read_delay = 2'b00;
    end
  end

  // The engine must start no event while a final list waits
  always @(negedge clk) begin
    if (rst_n && ev_start && ev_ready) begin
      $display("ERROR cycle %0d: event started while a final list waits", cycle);
      errors++;
    end
  end

  // Load an event into the free slot
  task automatic load_event(input int e);
    logic slot;
    @(negedge clk);
    while (!ld_free) begin
      @(negedge clk);
    end
    slot = ld_slot;
    cfg_t_start = config_word[e][0];
    cfg_t_stop = config_word[e][1];
    cfg_cool = 16'(config_word[e][2]);
    cfg_cutoff = config_word[e][3];
    cfg_cap = 6'(config_word[e][4]);
    ld_start = 1'b1;
    @(negedge clk);
    ld_start = 1'b0;
    cfg_t_start = '1;
    for (int n = 0; n < event_tracks[e]; n++) begin
      load_write = '0;
      load_write[(slot ? SLOT_BANKS : 0) + n % SLOT_BANKS] = 1'b1;
      load_addr = 6'(n / SLOT_BANKS);
      load_data = track_word[e][n];
      @(negedge clk);
    end

    // Leave stale data in the unused words to catch a missing mask
    for (int n = event_tracks[e]; n < TRACKS; n++) begin
      load_write = '0;
      load_write[(slot ? SLOT_BANKS : 0) + n % SLOT_BANKS] = 1'b1;
      load_addr = 6'(n / SLOT_BANKS);
      load_data = 20'(($urandom() & 32'hFF000) | ($urandom() & 32'h00FFF));
      @(negedge clk);
    end
    load_write = '0;
    ld_count = 9'(event_tracks[e]);
    ld_id = event_id[e];
    ld_done = 1'b1;
    @(negedge clk);
    ld_done = 1'b0;
  endtask

  bit loader_done = 0;

  initial begin
    wait (rst_n);
    for (int e = 0; e < events; e++) begin
      load_event(e);
    end
    loader_done = 1;
  end

  // Take each final list like the output assembler, sometimes late
  task automatic take_result(input int e);
    while (!ev_ready) begin
      @(negedge clk);
    end
    repeat ($urandom_range(0, 1) == 1 ? $urandom_range(1, 3000) : 0) @(negedge clk);
    results++;
    if (ev_id !== event_id[e] || ev_count !== 9'(event_tracks[e]) || ev_sweeps !== 6'(expect_sweeps[e])
        || list_count !== 5'(expect_count[e]) || ev_cutoff !== config_word[e][3]) begin
      $display("ERROR: event %0d: id=%h count=%0d sweeps=%0d vertices=%0d, expected id=%h count=%0d sweeps=%0d vertices=%0d",
               e, ev_id, ev_count, ev_sweeps, list_count, event_id[e], event_tracks[e], expect_sweeps[e], expect_count[e]);
      errors++;
    end
    for (int k = 0; k < expect_count[e]; k++) begin
      logic [11:0] y;
      y = expect_y[e][k] ^ ((corrupt && e == 2 && k == 1) ? 12'h1 : 12'h0);
      if (list_y[k] !== y || list_m0[k] !== expect_m0[e][k]) begin
        $display("ERROR: event %0d vertex %0d: y=%0d m0=%h, expected y=%0d m0=%h", e, k, $signed(list_y[k]),
                 list_m0[k], $signed(y), expect_m0[e][k]);
        errors++;
      end
    end
    check_statistics(e);
    ev_take = 1'b1;
    @(negedge clk);
    ev_take = 1'b0;
  endtask

  // Compare the header counts with the cycles seen at the accumulators
  task automatic check_statistics(input int e);
    int last;
    int turn_max;
    last = expect_sweeps[e] - 1;
    turn_max = 0;
    for (int n = 1; n <= last; n++) begin
      if (sweep_turn[e][n] > turn_max) begin
        turn_max = sweep_turn[e][n];
      end
    end
    if (ev_sweep_cycles != 12'(sweep_span[e][last]) || ev_sweep_cycles != 12'(TRACK_SLOTS * expect_protos[e][last])
        || ev_fill_cycles != 12'(sweep_fill[e][last]) || ev_turn_cycles != 6'(sweep_turn[e][last])
        || ev_turn_max != 6'(turn_max)) begin
      $display("ERROR: event %0d: sweep=%0d fill=%0d turn=%0d max=%0d, seen sweep=%0d fill=%0d turn=%0d max=%0d",
               e, ev_sweep_cycles, ev_fill_cycles, ev_turn_cycles, ev_turn_max, sweep_span[e][last],
               sweep_fill[e][last], sweep_turn[e][last], turn_max);
      errors++;
    end
    if (last > 0 && longint'(ev_turn_cycles) + ev_fill_cycles + ev_sweep_cycles - 1 != sweep_period[e][last]) begin
      $display("ERROR: event %0d: turnaround + fill + sweep - 1 = %0d, period seen %0d", e,
               ev_turn_cycles + ev_fill_cycles + ev_sweep_cycles - 1, sweep_period[e][last]);
      errors++;
    end
    for (int n = 1; n <= last; n++) begin
      int k;
      k = expect_protos[e][n-1];
      if (turn_at[k] == 0 || sweep_turn[e][n] > turn_at[k]) begin
        turn_at[k] = sweep_turn[e][n];
      end
    end
    $display("engine: event %0d: %0d sweeps, %0d vertices, last sweep %0d cycles, fill %0d, turnaround %0d, longest %0d, total %0d cycles",
             e, ev_sweeps, list_count, ev_sweep_cycles, ev_fill_cycles, ev_turn_cycles, ev_turn_max, ev_total_cycles);
  endtask

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
    end
    file = $fopen("engine.hex", "r");
    if (file == 0) begin
      $display("ERROR: engine.hex missing");
      $display("TEST FAIL");
      $finish;
    end
    events = int'(next_word());
    for (int e = 0; e < events; e++) begin
      for (int c = 0; c < 5; c++) begin
        config_word[e][c] = 32'(next_word());
      end
      event_id[e] = 22'(next_word());
      event_tracks[e] = int'(next_word());
      for (int n = 0; n < event_tracks[e]; n++) begin
        track_word[e][n] = 20'(next_word());
      end
      expect_sweeps[e] = int'(next_word());
      expect_count[e] = int'(next_word());
      for (int k = 0; k < 16; k++) begin
        expect_y[e][k] = 12'(next_word());
      end
      for (int k = 0; k < 16; k++) begin
        expect_m0[e][k] = 17'(next_word());
      end
      for (int n = 0; n < expect_sweeps[e]; n++) begin
        expect_protos[e][n] = int'(next_word());
      end
    end
    for (int k = 0; k <= 16; k++) begin
      turn_at[k] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int e = 0; e < events; e++) begin
      fork
        begin
          take_result(e);
        end
        begin
          repeat (200000) @(negedge clk);
          $display("ERROR: event %0d: no result", e);
          errors++;
        end
      join_any
      disable fork;
      if (errors > 20) begin
        break;
      end
      fork
        begin
          repeat ($urandom_range(10, 500)) @(negedge clk);
          out_done = 1'b1;
          @(negedge clk);
          out_done = 1'b0;
        end
      join_none
    end

    // Reset in the middle of the sixteen-cluster event, then anneal another event
    wait (loader_done);
    repeat (600) @(negedge clk);
    $display("engine: core reset in mid-anneal");
    measured_event = 1;
    measured_sweeps = 0;
    load_event(1);
    while (!(sweep_protos >= 5'd4 && proto_bc.valid)) begin
      @(negedge clk);
    end
    repeat ($urandom_range(0, 300)) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    measured_event = 2;
    measured_sweeps = 0;
    load_event(2);
    fork
      begin
        take_result(2);
        if (ev_reset_flag !== 1'b1) begin
          $display("ERROR: first result after the reset has no reset flag");
          errors++;
        end
      end
      begin
        repeat (200000) @(negedge clk);
        $display("ERROR: no result after the reset");
        errors++;
      end
    join_any
    disable fork;

    for (int k = 1; k <= 16; k++) begin
      if (turn_at[k] != 0) begin
        $display("engine: longest turnaround after a sweep of %0d prototypes: %0d cycles", k, turn_at[k]);
      end
    end
    if (errors == 0 && results == events + 1) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors, %0d of %0d results)", errors, results, events + 1);
    end
    $finish;
  end

endmodule
