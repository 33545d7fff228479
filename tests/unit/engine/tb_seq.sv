// Sequencer unit test

`timescale 1ps/1ps

module tb_seq;

  import vtx_pkg::*;

  localparam int PERIOD = 709;
  localparam int LANES = 6;
  localparam int MAX_EVENTS = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic [31:0]      cfg_t_start = '0;
  logic [31:0]      cfg_t_stop = '0;
  logic [15:0]      cfg_cool = '0;
  logic [31:0]      cfg_cutoff = '0;
  logic [5:0]       cfg_cap = '0;
  logic             ld_slot;
  logic             ld_free;
  logic             ld_start = 1'b0;
  logic             ld_done = 1'b0;
  logic [8:0]       ld_count = '0;
  logic [21:0]      ld_id = '0;
  logic [1:0][1:0]  bank_owner;
  logic             lane_slot;
  logic [5:0]       lane_read;
  logic [5:0]       lane_addr;
  logic [LANES-1:0] lane_keep;
  logic             lane_upper;
  logic             ev_start;
  logic             nx_valid;
  logic [15:0]      nx_bm;
  logic [4:0]       nx_te;
  logic [4:0]       nx_sh2;
  logic [16:0]      nx_z0;
  logic [31:0]      nx_ts;
  logic             nx_last;
  logic             nx_take = 1'b0;
  logic             bc_valid = 1'b0;
  logic             bc_first = 1'b0;
  logic [6:0]       bc_track = '0;
  logic             upd_done = 1'b0;
  logic             upd_final = 1'b0;
  logic             ev_ready;
  logic             ev_take = 1'b0;
  logic             out_done = 1'b0;
  logic             ev_slot;
  logic [21:0]      ev_id;
  logic [8:0]       ev_count;
  logic             ev_over;
  logic             ev_framing;
  logic             ev_reset_flag;
  logic [31:0]      ev_cutoff;
  logic [5:0]       ev_sweeps;
  logic [11:0]      ev_sweep_cycles;
  logic [11:0]      ev_fill_cycles;
  logic [5:0]       ev_turn_cycles;
  logic [5:0]       ev_turn_max;
  logic [17:0]      ev_total_cycles;

  vtx_seq #(.LANES(LANES)) dut (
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
    .ld_over         (ld_id[0]),
    .ld_framing      (ld_id[1]),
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
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_track        (bc_track),
    .acc_first       (1'b0),
    .fin_valid       (1'b0),
    .fin_k           (4'd0),
    .sweep_protos    (5'd1),
    .gibbs_first     (1'b0),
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

  // Vectors
  int          file;
  int          events;
  logic [31:0] config_word [MAX_EVENTS][5];
  logic [21:0] event_id [MAX_EVENTS];
  int          event_tracks [MAX_EVENTS];
  int          event_sweeps [MAX_EVENTS];
  logic [31:0] constant [MAX_EVENTS][32][6];
  logic        event_slot [MAX_EVENTS];

  longint      cycle = 0;
  int          errors = 0;
  int          sweeps_checked = 0;
  int          reads_checked = 0;
  int          loaded = 0;
  int          started = 0;
  int          taken = 0;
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

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Load events into the slot offered, with the configuration of each
  initial begin
    wait (rst_n);
    for (int e = 0; e < events; e++) begin
      @(negedge clk);
      while (!ld_free) begin
        @(negedge clk);
      end
      event_slot[e] = ld_slot;
      if (bank_owner[ld_slot] != OWNER_LOAD) begin
        fail("free slot not owned by the merger");
      end
      cfg_t_start = config_word[e][0];
      cfg_t_stop = config_word[e][1];
      cfg_cool = 16'(config_word[e][2]);
      cfg_cutoff = config_word[e][3];
      cfg_cap = 6'(config_word[e][4]);
      ld_start = 1'b1;
      @(negedge clk);
      ld_start = 1'b0;

      // Change the core's configuration while the slot loads
      cfg_t_start = $urandom();
      cfg_cool = 16'($urandom());
      cfg_cutoff = $urandom();
      cfg_cap = 6'($urandom());
      if (ld_slot == event_slot[e]) begin
        fail("load slot not advanced after ld_start");
      end
      repeat ($urandom_range(1, 300)) @(negedge clk);
      if (bank_owner[event_slot[e]] != OWNER_LOAD) begin
        fail("loading slot not owned by the merger");
      end
      ld_count = 9'(event_tracks[e]);
      ld_id = event_id[e];
      ld_done = 1'b1;
      @(negedge clk);
      ld_done = 1'b0;
      loaded++;
    end
  end

  // Stand in for the prototype unit: take each sweep's constants and check them
  initial begin
    wait (rst_n);
    for (int e = 0; e < events; e++) begin
      while (!ev_start) begin
        @(negedge clk);
      end
      started++;
      if (ev_ready) begin
        fail("event started while a final list waits");
      end
      if (lane_slot !== event_slot[e] || bank_owner[event_slot[e]] != OWNER_LANES) begin
        fail($sformatf("event %0d started on slot %0d, owner %0d", e, lane_slot, bank_owner[event_slot[e]]));
      end
      for (int n = 0; n < event_sweeps[e]; n++) begin
        int timeout;
        logic [15:0] bm;
        timeout = 0;
        @(negedge clk);
        while (!nx_valid && timeout < 400) begin
          @(negedge clk);
          timeout++;
        end
        if (!nx_valid) begin
          fail($sformatf("event %0d sweep %0d: no constants", e, n));
          break;
        end
        bm = 16'(constant[e][n][0]) ^ ((corrupt && e == 5 && n == 1) ? 16'h1 : 16'h0);
        if (nx_bm !== bm || nx_te !== 5'(constant[e][n][1]) || nx_sh2 !== 5'(constant[e][n][2])
            || nx_z0 !== 17'(constant[e][n][3]) || nx_ts !== constant[e][n][4] || nx_last !== constant[e][n][5][0]) begin
          fail($sformatf("event %0d sweep %0d: bm=%h te=%0d sh2=%0d z0=%h ts=%h last=%b, expected %h %0d %0d %h %h %b",
                         e, n, nx_bm, nx_te, nx_sh2, nx_z0, nx_ts, nx_last, constant[e][n][0], constant[e][n][1],
                         constant[e][n][2], constant[e][n][3], constant[e][n][4], constant[e][n][5][0]));
        end
        sweeps_checked++;
        nx_take = 1'b1;
        @(negedge clk);
        nx_take = 1'b0;

        // Broadcast a few track starts and check the bank reads and the mask
        for (int r = 0; r < 3; r++) begin
          int track;
          track = $urandom_range(0, 63);
          if (r == 0) begin
            track = (event_tracks[e] / 6) % 64;
          end
          bc_valid = 1'b1;
          bc_first = 1'b1;
          bc_track = 7'(track);
          #1;
          if (lane_read !== 6'h3F || lane_addr !== 6'(track)) begin
            fail($sformatf("track %0d: read %b address %0d", track, lane_read, lane_addr));
          end
          @(negedge clk);
          bc_valid = 1'b0;
          bc_first = 1'b0;
          #1;
          if (lane_read !== 6'h00) begin
            fail("bank read without a track start");
          end
          @(negedge clk);
          for (int j = 0; j < LANES; j++) begin
            if (lane_keep[j] !== (track * 6 + j < event_tracks[e]) || lane_upper !== 1'b0) begin
              fail($sformatf("track %0d lane %0d: keep %b with %0d tracks", track, j, lane_keep[j], event_tracks[e]));
            end
          end
          reads_checked++;
        end
        repeat ($urandom_range(1, 80)) @(negedge clk);
      end
      upd_done = 1'b1;
      upd_final = 1'b1;
      @(negedge clk);
      upd_done = 1'b0;
      upd_final = 1'b0;
    end
  end

  // Stand in for the output assembler
  initial begin
    wait (rst_n);
    for (int e = 0; e < events; e++) begin
      while (!ev_ready) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 400)) @(negedge clk);
      if (ev_slot !== event_slot[e] || ev_id !== event_id[e] || ev_count !== 9'(event_tracks[e])
          || ev_sweeps !== 6'(event_sweeps[e]) || ev_cutoff !== config_word[e][3]
          || ev_over !== event_id[e][0] || ev_framing !== event_id[e][1] || ev_reset_flag !== (e == 0)) begin
        fail($sformatf("event %0d: slot %0d id %h count %0d sweeps %0d cutoff %h flags %b%b%b", e, ev_slot, ev_id,
                       ev_count, ev_sweeps, ev_cutoff, ev_over, ev_framing, ev_reset_flag));
      end
      if (bank_owner[event_slot[e]] != OWNER_LANES) begin
        fail("finished slot not held");
      end
      ev_take = 1'b1;
      @(negedge clk);
      ev_take = 1'b0;
      @(negedge clk);
      if (bank_owner[event_slot[e]] != OWNER_OUT || ev_ready) begin
        fail("taken slot not given to the assembler");
      end
      taken++;
      repeat ($urandom_range(1, 600)) @(negedge clk);
      out_done = 1'b1;
      @(negedge clk);
      out_done = 1'b0;
      if (bank_owner[event_slot[e]] != OWNER_LOAD) begin
        fail("sent slot not returned to the merger");
      end
    end
  end

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
    end
    file = $fopen("seq.hex", "r");
    if (file == 0) begin
      $display("ERROR: seq.hex missing");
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
      event_sweeps[e] = int'(next_word());
      for (int n = 0; n < event_sweeps[e]; n++) begin
        for (int c = 0; c < 6; c++) begin
          constant[e][n][c] = 32'(next_word());
        end
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fork
      wait (taken == events);
      begin
        repeat (events * 8000) @(negedge clk);
        fail("time-out");
      end
    join_any
    $display("seq: %0d events loaded, %0d started, %0d taken, %0d sweeps and %0d track reads checked",
             loaded, started, taken, sweeps_checked, reads_checked);
    if (errors == 0 && taken == events) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
