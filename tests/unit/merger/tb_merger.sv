// Input merger unit test

`timescale 1ps/1ps

module tb_merger;

  import vtx_pkg::*;

  localparam int PERIOD = 709;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_enable = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // Track link sources
  logic [63:0] trk_tdata [2];
  logic        trk_tvalid [2];
  logic        trk_tlast [2];
  logic        trk_tuser [2];
  logic        trk_tready [2];

  // DUT: reset synchronizer, two receivers, merger and twelve banks
  logic             rst_n;
  logic             closed;
  logic             closed_next;
  logic [1:0]       link_valid;
  logic [1:0][63:0] link_data;
  logic [1:0]       link_last;
  logic [1:0]       link_user;
  logic [1:0]       link_ready;
  logic [1:0]       link_granted;
  logic             ld_slot;
  logic             ld_free;
  logic             ld_start;
  logic             ld_done;
  logic [8:0]       ld_count;
  logic [21:0]      ld_id;
  logic             ld_over;
  logic             ld_framing;
  logic [11:0]      bank_write;
  logic [5:0][5:0]  bank_addr;
  logic [5:0][19:0] bank_data;
  logic [7:0]       framing_count;
  logic [7:0]       over_count;
  logic [1:0][1:0]  owner;
  logic [11:0]      out_read;
  logic [5:0]       out_addr;
  logic [11:0][19:0] read_data;

  vtx_reset_sync u_reset (
    .clk         (clk),
    .rst_in_n    (rst_pin_n),
    .test_mode   (1'b0),
    .rst_out_n   (rst_n),
    .rst_ahead_n (),
    .closed      (closed),
    .closed_next (closed_next)
  );

  for (genvar l = 0; l < 2; l++) begin : g_link
    vtx_link_rx u_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .closed_next (closed_next),
      .enable      (cfg_valid),
      .granted     (link_granted[l]),
      .s_tdata     (trk_tdata[l]),
      .s_tvalid    (trk_tvalid[l]),
      .s_tlast     (trk_tlast[l]),
      .s_tuser     (trk_tuser[l]),
      .s_tready    (trk_tready[l]),
      .out_data    (link_data[l]),
      .out_last    (link_last[l]),
      .out_user    (link_user[l]),
      .out_valid   (link_valid[l]),
      .out_ready   (link_ready[l])
    );
  end

  vtx_merger u_merger (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_last     (link_last),
    .link_user     (link_user),
    .link_ready    (link_ready),
    .link_granted  (link_granted),
    .cfg_valid     (cfg_valid),
    .ld_slot       (ld_slot),
    .ld_free       (ld_free),
    .ld_start      (ld_start),
    .ld_done       (ld_done),
    .ld_count      (ld_count),
    .ld_id         (ld_id),
    .ld_over       (ld_over),
    .ld_framing    (ld_framing),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_data     (bank_data),
    .framing_count (framing_count),
    .over_count    (over_count)
  );

  for (genvar b = 0; b < 12; b++) begin : g_bank
    vtx_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .owner       (owner[b / 6]),
      .load_write  (bank_write[b]),
      .load_addr   (bank_addr[b % 6]),
      .load_data   (bank_data[b % 6]),
      .lane_read   (1'b0),
      .lane_addr   (6'd0),
      .out_read    (out_read[b]),
      .out_addr    (out_addr),
      .read_data   (read_data[b])
    );
  end

  // Scoreboard
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  MISS %s", what);
    end
  endtask

  // Events: tracks and the beats that carry them
  typedef struct {
    logic [21:0] id;
    int          link;
    int          tracks;
    logic [19:0] track [400];
    bit          framing;
    bit          over;
  } event_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic        user;
  } beat_t;

  beat_t  beats [2][$];
  int     link_of [logic [21:0]];
  event_t expected [$];
  int     ready_rate [2] = '{100, 100};
  int     valid_rate [2] = '{100, 100};

  // Build an event's beats; holes puts invalid halves between tracks
  task automatic make_event(input int link, input logic [21:0] id, input int tracks, input bit holes,
                            input bit no_last, input bit expect_it);
    event_t e;
    logic [31:0] half [$];
    e.id = id;
    e.link = link;
    e.tracks = (tracks > 384) ? 384 : tracks;
    e.framing = no_last;
    e.over = tracks > 384;
    link_of[id] = link;
    for (int n = 0; n < tracks; n++) begin
      logic [19:0] t;
      t = 20'($urandom);
      if (n < 400) e.track[n] = t;
      if (holes && ($urandom % 4 == 0)) half.push_back({11'($urandom), 1'b0, t});
      half.push_back({11'd0, 1'b1, t});
    end
    if (half.size() % 2 == 1 || half.size() == 0) half.push_back({11'($urandom), 1'b0, 20'($urandom)});
    for (int i = 0; i < half.size(); i += 2) begin
      beat_t bt;
      logic [31:0] low;
      logic [31:0] high;
      low = half[i];
      high = half[i+1];
      if (i == 0) begin
        low[31:21] = id[10:0];
        high[31:21] = id[21:11];
      end else begin
        low[31:21] = 11'($urandom);
        high[31:21] = 11'($urandom);
      end
      bt.data = {high, low};
      bt.user = (i == 0);
      bt.last = !no_last && (i + 2 >= half.size());
      beats[link].push_back(bt);
    end
    if (expect_it) expected.push_back(e);
  endtask

  // Drive each link from its queue, with gaps; a static block samples ready before the edge updates it
  for (genvar l = 0; l < 2; l++) begin : g_source
    initial begin
      trk_tvalid[l] = 1'b0;
      trk_tdata[l] = '0;
      trk_tlast[l] = 1'b0;
      trk_tuser[l] = 1'b0;
    end

    always @(posedge clk) begin
      if (trk_tvalid[l] && trk_tready[l]) begin
        void'(beats[l].pop_front());
      end
      if (beats[l].size() > 0 && ($urandom % 100 < valid_rate[l] || (trk_tvalid[l] && !trk_tready[l]))) begin
        trk_tvalid[l] <= 1'b1;
        trk_tdata[l] <= beats[l][0].data;
        trk_tlast[l] <= beats[l][0].last;
        trk_tuser[l] <= beats[l][0].user;
      end else begin
        trk_tvalid[l] <= 1'b0;
      end
    end
  end

  // Ready is never shown while the port is closed or the core has no configuration
  bit armed = 0;

  // The core's configuration flag clears with the logic reset, as in the crossing
  always @(posedge clk) begin
    cfg_valid <= rst_n & cfg_enable;
  end

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (armed && trk_tready[l] && (closed || !cfg_valid)) begin
        errors++;
        $display("  MISS link %0d ready while closed or unconfigured", l);
      end
    end
  end

  // A link whose packet is not open takes a beat only while its receiver holds at most one
  int   held [2] = '{0, 0};
  logic granted_before [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!rst_n) begin
        held[l] = 0;
      end else begin
        held[l] = held[l] + int'(trk_tvalid[l] && trk_tready[l]) - int'(link_valid[l] && link_ready[l]);
        if (armed && trk_tvalid[l] && trk_tready[l] && !link_granted[l] && !granted_before[l] && held[l] > 2) begin
          errors++;
          $display("  MISS link %0d holds %0d beats while not granted", l, held[l]);
        end
      end
      granted_before[l] = link_granted[l];
    end
  end

  // Count cycles in which a granted link offers a beat and is not taken
  int granted_stalls = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (armed && link_granted[l] && trk_tvalid[l] && !trk_tready[l]) granted_stalls++;
    end
  end

  // Sequencer model: two slots, freed after the testbench has read them back. As in the
  // sequencer, an empty or loading slot's banks belong to the merger.
  int slot_state [2];
  int starts = 0;
  int dones = 0;
  logic [21:0] grant_ids [$];

  assign ld_free = slot_state[ld_slot] == 0;

  initial begin
    slot_state[0] = 0;
    slot_state[1] = 0;
    ld_slot = 1'b0;
    owner = {OWNER_LOAD, OWNER_LOAD};
    out_read = '0;
    out_addr = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ld_slot <= 1'b0;
      slot_state[0] <= 0;
      slot_state[1] <= 0;
      owner <= {OWNER_LOAD, OWNER_LOAD};
    end else begin
      if (ld_start) begin
        if (armed) check(ld_free, "ld_start on a slot that is not free");
        slot_state[ld_slot] <= 1;
        starts++;
      end
      if (ld_done) begin
        slot_state[ld_slot] <= 2;
        owner[ld_slot] <= OWNER_NONE;
        ld_slot <= !ld_slot;
      end
    end
  end

  // Check each finished event, then read its banks back
  always @(posedge clk) begin
    if (rst_n && ld_done) begin
      dones++;
      grant_ids.push_back(ld_id);
      begin
        automatic logic       slot = ld_slot;
        automatic logic [8:0] count = ld_count;
        automatic logic [21:0] id = ld_id;
        automatic logic       over = ld_over;
        automatic logic       framing = ld_framing;
        fork
          check_event(slot, count, id, over, framing);
        join_none
      end
    end
  end

  bit reading = 0;

  task automatic check_event(input logic slot, input logic [8:0] count, input logic [21:0] id,
                             input logic over, input logic framing);
    event_t e;
    int found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].id == id) found = i;
    end
    if (found < 0) begin
      check(0, $sformatf("unexpected event id %06h", id));
      slot_state[slot] <= 0;
      return;
    end
    e = expected[found];
    expected.delete(found);
    check(count == 9'(e.tracks), $sformatf("event %06h count %0d, expected %0d", id, count, e.tracks));
    check(over == e.over, $sformatf("event %06h over-length flag %0d", id, over));
    check(framing == e.framing, $sformatf("event %06h framing flag %0d", id, framing));
    // One read-back at a time, since both slots share the read bus here
    while (reading) @(posedge clk);
    reading = 1;
    @(posedge clk);
    owner[slot] <= OWNER_OUT;
    @(posedge clk);
    for (int n = 0; n < e.tracks; n++) begin
      out_read <= 12'(1) << (6 * slot + n % 6);
      out_addr <= 6'(n / 6);
      @(posedge clk);
      out_read <= '0;
      @(posedge clk);
      @(posedge clk);
      check(read_data[6 * slot + n % 6] == e.track[n],
            $sformatf("event %06h track %0d reads %05h, expected %05h", id, n, read_data[6 * slot + n % 6], e.track[n]));
    end
    owner[slot] <= OWNER_LOAD;
    slot_state[slot] <= 0;
    reading = 0;
  endtask

  task automatic wait_idle(input int limit);
    int cycles = 0;
    while ((beats[0].size() > 0 || beats[1].size() > 0 || expected.size() > 0 || slot_state[0] != 0
            || slot_state[1] != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, "time-out waiting for the events to finish");
    repeat (20) @(posedge clk);
  endtask

  task automatic reset_block();
    rst_pin_n <= 1'b0;
    repeat (8) @(posedge clk);
    cfg_enable <= 1'b0;
    repeat (8) @(posedge clk);
    rst_pin_n <= 1'b1;
    repeat (6) @(posedge clk);
  endtask

  initial begin
    int f0;
    int o0;
    logic previous;
    $display("merger: reset");
    reset_block();
    armed = 1;
    starts = 0;
    dones = 0;

    // No grant and no ready before the core holds a configuration
    $display("merger: no grant without a configuration");
    make_event(0, 22'h15A5A5, 4, 0, 0, 1);
    repeat (60) @(posedge clk);
    check(starts == 0, "grant before configuration");
    check(beats[0].size() == 2, "beats taken before configuration");
    cfg_enable <= 1'b1;
    wait_idle(2000);

    // Event sizes, on link 0
    $display("merger: sizes 0, 1, 383, 384, 385");
    o0 = over_count;
    granted_stalls = 0;
    make_event(0, 22'h200001, 0, 0, 0, 1);
    make_event(0, 22'h200002, 1, 0, 0, 1);
    make_event(0, 22'h200003, 383, 0, 0, 1);
    make_event(0, 22'h200004, 384, 0, 0, 1);
    make_event(0, 22'h200005, 385, 0, 0, 1);
    wait_idle(20000);
    check(over_count == 8'(o0 + 1), $sformatf("over-length count %0d, expected %0d", over_count, o0 + 1));
    // A granted link runs at one beat per cycle once its packet is open
    $display("merger: %0d stall cycles on granted links over five packets", granted_stalls);
    check(granted_stalls <= 10, $sformatf("%0d stall cycles on granted links", granted_stalls));

    // Invalid halves are skipped
    $display("merger: invalid halves");
    make_event(0, 22'h210001, 77, 1, 0, 1);
    make_event(1, 22'h210002, 50, 1, 0, 1);
    wait_idle(20000);

    // Round robin: both links offer packets at once
    $display("merger: round robin");
    previous = 1'(link_of[grant_ids[$]]);
    grant_ids.delete();
    for (int i = 0; i < 4; i++) begin
      make_event(0, 22'h300000 + 22'(i), 6 + i, 0, 0, 1);
      make_event(1, 22'h310000 + 22'(i), 9 + i, 0, 0, 1);
    end
    wait_idle(20000);
    check(grant_ids.size() == 8, $sformatf("%0d grants, expected 8", grant_ids.size()));
    for (int i = 0; i < grant_ids.size(); i++) begin
      check(1'(link_of[grant_ids[i]]) != previous, $sformatf("grant %0d went to link %0d twice", i, previous));
      previous = 1'(link_of[grant_ids[i]]);
    end

    // Framing: beats without tuser when idle are dropped and counted
    $display("merger: framing");
    f0 = framing_count;
    for (int i = 0; i < 3; i++) begin
      beat_t bt;
      bt.data = {$urandom, $urandom};
      bt.user = 1'b0;
      bt.last = (i == 2);
      beats[0].push_back(bt);
    end
    wait_idle(2000);
    check(framing_count == 8'(f0 + 3), $sformatf("framing count %0d after three stray beats, expected %0d",
                                                framing_count, f0 + 3));
    check(starts == dones, "stray beats started an event");

    // A tuser beat inside a packet ends it with the framing flag
    make_event(0, 22'h320001, 20, 0, 1, 1);
    make_event(0, 22'h320002, 5, 0, 0, 1);
    make_event(0, 22'h320003, 7, 0, 0, 1);
    wait_idle(20000);
    check(framing_count == 8'(f0 + 3), $sformatf("framing count %0d after a cut packet, expected %0d",
                                                framing_count, f0 + 3));

    // Stalls on both links
    $display("merger: gaps on both links");
    valid_rate = '{30, 60};
    for (int i = 0; i < 6; i++) begin
      make_event(i % 2, 22'h330000 + 22'(i), 10 * i + 3, i % 3 == 0, 0, 1);
    end
    wait_idle(40000);
    valid_rate = '{100, 100};
    repeat (400) @(posedge clk);

    // Core reset in the middle of a packet clears the counts
    $display("merger: reset in mid-packet");
    make_event(0, 22'h340001, 200, 0, 0, 0);
    repeat (40) @(posedge clk);
    reset_block();
    check(framing_count == 8'd0 && over_count == 8'd0, "counts not cleared by reset");
    check(u_merger.state == 0, "merger not idle after reset");
    // The rest of the cut packet arrives without tuser and is dropped
    cfg_enable <= 1'b1;
    make_event(0, 22'h340002, 12, 0, 0, 1);
    wait_idle(20000);

    $display("merger: %0d checks, %0d misses, %0d events, %0t ps", checks, errors, dones, $time);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
