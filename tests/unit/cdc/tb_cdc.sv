// Configuration crossing unit test

`timescale 1ps/1ps

module tb_cdc;

  import vtx_pkg::*;

  localparam int CORE_PERIOD = 709;
  localparam int APB_PERIOD = 10000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic presetn = 1'b0;
  int   apb_half = APB_PERIOD / 2;

  always #(CORE_PERIOD / 2) clk = !clk;

  // The APB clock period wanders a little so that the phase between the clocks moves
  initial begin
    #1111;
    forever begin
      #(apb_half);
      pclk = !pclk;
      apb_half = APB_PERIOD / 2 + int'($urandom % 61) - 30;
    end
  end

  logic        rst_n;
  logic        closed;
  logic        prst_n;
  logic        pclosed;
  logic        commit = 1'b0;
  logic [117:0] committed;
  logic        commit_busy;
  logic        apb_configured;
  logic [7:0]  apb_framing_count;
  logic [7:0]  apb_over_count;
  logic [31:0] apb_events_sent;
  logic        cfg_valid;
  logic [31:0] cfg_t_start;
  logic [31:0] cfg_t_stop;
  logic [15:0] cfg_cool;
  logic [31:0] cfg_cutoff;
  logic [5:0]  cfg_cap;
  logic [7:0]  count = 8'd0;

  vtx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n),
    .closed    (closed)
  );

  vtx_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (prst_n),
    .closed    (pclosed)
  );

  vtx_cfg_cdc u_cdc (
    .pclk              (pclk),
    .prst_n            (prst_n),
    .commit            (commit),
    .commit_t_start    (committed[117:86]),
    .commit_t_stop     (committed[85:54]),
    .commit_cool       (committed[53:38]),
    .commit_cutoff     (committed[37:6]),
    .commit_cap        (committed[5:0]),
    .commit_busy       (commit_busy),
    .apb_configured    (apb_configured),
    .apb_framing_count (apb_framing_count),
    .apb_over_count    (apb_over_count),
    .apb_events_sent   (apb_events_sent),
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_t_start       (cfg_t_start),
    .cfg_t_stop        (cfg_t_stop),
    .cfg_cool          (cfg_cool),
    .cfg_cutoff        (cfg_cutoff),
    .cfg_cap           (cfg_cap),
    .framing_count     (count),
    .over_count        (count),
    .events_sent       ({count, count, count, count})
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 30) $display("  MISS %s", what);
    end
  endtask

  localparam logic [117:0] RESET_SET = {T_START_RESET, T_STOP_RESET, COOL_RESET, CUTOFF_RESET, CAP_RESET};

  // Monitors: the core holds one whole set, and the APB side one whole status snapshot
  logic [117:0] core_set;
  logic [117:0] allowed [$];
  bit           armed = 0;
  int           mixed_config = 0;
  int           mixed_status = 0;

  assign core_set = {cfg_t_start, cfg_t_stop, cfg_cool, cfg_cutoff, cfg_cap};

  always @(posedge clk) begin
    if (armed && rst_n) begin
      bit found;
      found = 0;
      foreach (allowed[i]) if (allowed[i] == core_set) found = 1;
      if (!found) begin
        mixed_config++;
        check(0, $sformatf("core configuration %030h is not a committed set", core_set));
      end
    end
  end

  always @(posedge pclk) begin
    if (armed && prst_n) begin
      if (apb_over_count != apb_framing_count || apb_events_sent != {4{apb_framing_count}}) begin
        mixed_status++;
        check(0, $sformatf("status snapshot mixed: %02h %02h %08h", apb_framing_count, apb_over_count,
                           apb_events_sent));
      end
    end
  end

  // Neither holding register may change while the other side can still capture it, that is
  // from the first synchronizer stage seeing the request until the capture. The status
  // check runs on clk, so it sees the pclk-side window at clk resolution.
  logic [117:0] config_hold_seen;
  logic [48:0]  status_hold_seen;
  logic         config_window_seen = 0;
  logic         status_window_seen = 0;
  logic         config_window;
  logic         status_window;

  // A side in reset captures nothing, so its window is shut
  assign config_window = (u_cdc.u_sync_core.stage[0][1] | u_cdc.u_sync_core.stage[1][1]) & !u_cdc.config_ack & rst_n;
  assign status_window = (u_cdc.u_sync_apb.stage[0][0] | u_cdc.u_sync_apb.stage[1][0]) & !u_cdc.status_ack & prst_n;

  always @(posedge clk) begin
    if (armed && u_cdc.config_hold != config_hold_seen && config_window_seen) begin
      check(0, $sformatf("%0t: configuration holding register changed under the core's capture", $time));
    end
    if (armed && u_cdc.status_hold != status_hold_seen && status_window_seen) begin
      check(0, $sformatf("%0t: status holding register changed under the APB side's capture", $time));
    end
    config_hold_seen <= u_cdc.config_hold;
    status_hold_seen <= u_cdc.status_hold;
    config_window_seen <= config_window;
    status_window_seen <= status_window;
  end

  // The register block's committed set returns to the reset values with its logic reset
  always @(posedge pclk) begin
    if (!prst_n) committed <= RESET_SET;
  end

  // The core's counts move on while it runs
  bit counting = 1;

  always @(posedge clk) begin
    if (counting && $urandom % 5 == 0) count <= count + 8'd1;
  end

  // Commit a new set, as the register block does
  logic [117:0] latest;

  task automatic commit_set(input logic [117:0] set);
    @(posedge pclk);
    committed <= set;
    commit <= 1'b1;
    allowed.push_back(set);
    latest = set;
    @(posedge pclk);
    commit <= 1'b0;
  endtask

  function automatic logic [117:0] random_set();
    return {$urandom, $urandom, 16'($urandom), $urandom, 6'($urandom)};
  endfunction

  task automatic wait_core(input logic [117:0] set, input string what);
    int cycles = 0;
    while (!(cfg_valid && core_set == set) && cycles < 3000) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < 3000, $sformatf("%s: core did not receive %030h", what, set));
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_pin_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_pin_n <= 1'b1;
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
  endtask

  initial begin
    logic [117:0] previous_set;
    logic [117:0] held;
    committed = RESET_SET;
    allowed.push_back(RESET_SET);

    $display("cdc: both resets, then the reset values reach the core");
    repeat (10) @(posedge pclk);
    rst_pin_n <= 1'b1;
    presetn <= 1'b1;
    armed = 1;
    wait_core(RESET_SET, "power-up");

    // A second commit in each pclk cycle of the first one's transfer: the newer set follows
    $display("cdc: commit while an earlier commit is crossing");
    for (int gap = 0; gap < 9; gap++) begin
      commit_set(random_set());
      repeat (gap) @(posedge pclk);
      commit_set(random_set());
      wait_core(latest, $sformatf("second commit %0d pclk after the first", gap));
    end

    // Core reset in each clk cycle of a transfer: the set is sent again
    $display("cdc: core reset at each cycle of a configuration transfer");
    for (int offset = 0; offset < 90; offset++) begin
      commit_set(random_set());
      repeat (offset) @(posedge clk);
      core_reset();
      repeat (3) @(posedge clk);
      check(!cfg_valid && core_set == RESET_SET, $sformatf("offset %0d: core not back at the reset values", offset));
      wait_core(latest, $sformatf("core reset at offset %0d", offset));
    end

    // APB reset in each pclk cycle of a transfer: the core keeps a whole set and is not sent another
    $display("cdc: APB reset at each cycle of a configuration transfer");
    for (int offset = 0; offset < 12; offset++) begin
      previous_set = core_set;
      commit_set(random_set());
      repeat (offset) @(posedge pclk);
      apb_reset();
      repeat (10) @(posedge pclk);
      check(cfg_valid, $sformatf("offset %0d: APB reset cleared the core's configuration", offset));
      check(core_set == previous_set || core_set == latest, $sformatf("offset %0d: core set changed to another: %030h previous %030h latest %030h",
                                                                     offset, core_set, previous_set, latest));
      check(!commit_busy, $sformatf("offset %0d: commit busy after the APB reset", offset));
      held = core_set;
      repeat (40) @(posedge pclk);
      check(core_set == held, $sformatf("offset %0d: a set was sent without a commit", offset));
      commit_set(random_set());
      wait_core(latest, "commit after an APB reset");
    end

    // Core reset in each clk cycle of a status transfer
    $display("cdc: core reset at each cycle of a status transfer");
    for (int offset = 0; offset < 80; offset++) begin
      @(posedge u_cdc.status_request);
      repeat (offset) @(posedge clk);
      // The counts restart after the reset; hold them still to see them arrive
      counting = 0;
      core_reset();
      count <= 8'($urandom);
      repeat (60) @(posedge pclk);
      check(apb_framing_count == count, $sformatf("offset %0d: status %02h, core %02h", offset, apb_framing_count, count));
      counting = 1;
      check(apb_configured, $sformatf("offset %0d: status does not show the core configured", offset));
    end

    // Both resets within 20 ns of each other, in either order: the core takes the reset values
    $display("cdc: both resets together");
    for (int i = 0; i < 40; i++) begin
      int lead;
      commit_set(random_set());
      if (i % 2 == 0) wait_core(latest, "commit before both resets");
      lead = int'($urandom % 57) - 28;
      fork
        begin
          if (lead < 0) repeat (-lead) @(posedge clk);
          core_reset();
        end
        begin
          if (lead > 0) repeat (lead) @(posedge clk);
          apb_reset();
        end
      join
      latest = RESET_SET;
      wait_core(RESET_SET, $sformatf("both resets, round %0d, lead %0d", i, lead));
      repeat (100) @(posedge clk);
      check(core_set == RESET_SET && cfg_valid, $sformatf("round %0d: core left the reset values", i));
    end

    $display("cdc: %0d checks, %0d misses, %0t ps", checks, errors, $time);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #(APB_PERIOD * 100000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
