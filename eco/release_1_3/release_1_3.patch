diff --git a/doc/interface.rst b/doc/interface.rst
index c66396f..17192de 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -115,7 +115,11 @@ Bits       Field
 [50]       over-length: the packet had more than 384 tracks
 [51]       framing: the packet was ended by a beat with ``tuser`` high
 [52]       first result after a core reset, power-on included
-[63:53]    0
+[53]       capped: the sweep cap (``CAP``, or the 32-sweep maximum) ended the
+           annealing while the last sweep's temperature was above
+           T\ :sub:`stop`; 0 when the stop temperature ended it, also on the
+           same sweep
+[63:54]    0
 =========  ==================================================================
 
 Header beat 1, cycle counts of the annealing:
@@ -173,7 +177,7 @@ Offset  Name         Access  Reset        Meaning
 0x14    ``COMMIT``   W       \            write 1 in bit 0 to commit the pending set
 0x18    ``STATUS``   R       0            see below
 0x1C    ``EVENTS``   R       0            results sent in full since the last core reset
-0x20    ``ID``       R       0x5654_0106  block identifier and ``LANES``
+0x20    ``ID``       R       0x5654_0206  block identifier, revision and ``LANES``
 ======  ===========  ======  ===========  ================================================
 
 A write outside a register's range, a write to a read-only or unused
@@ -277,39 +281,11 @@ synchronized request rises. A reset of one side alone returns that side to
 idle, and the other side completes or restarts its handshake, so a reset
 never changes data while the other side samples it.
 
-Release 1.3 difference
-----------------------
-
-Release 1.3 changes two fields. The header and register tables above give
-release 1.2; release 1.3's copy of this document carries the new values in
-them. Everything else at the ports, cycle counts included, is as in release
-1.2. Inside, two scan chains grow by one flop each (the integration notes
-give their lengths). Data on the result link is meaningful only while
-``res_tvalid`` is high, in both releases.
-
-Header beat 0, bit [53], ``capped``: 1 when the event's last sweep was set
-by the sweep cap (``CAP``, or the 32-sweep maximum) while that sweep's
-temperature was still above the stop temperature (T\ :sub:`n` >
-T\ :sub:`stop`). It is 0 when the stop temperature ended the annealing, and
-also when both happen on the same sweep. The event builder uses it to mark
-events whose annealing was cut short. Bits [63:54] stay 0.
-
-=========  ==================================================================
-Bits       Field (header beat 0, release 1.3)
-=========  ==================================================================
-[52:0]     as release 1.2
-[53]       ``capped``: the sweep cap ended the annealing above T\ :sub:`stop`
-[63:54]    0
-=========  ==================================================================
-
-``ID`` reads 0x5654_0206. Bits [15:8] are the revision of the block: 1 in
-releases 1.0 to 1.2 and 2 from release 1.3. Bits [31:16] (0x5654) and
-bits [7:0] (``LANES``) are unchanged.
+Release 1.3
+-----------
 
-=========  ==================================================================
-Bits       Field (``ID``)
-=========  ==================================================================
-[7:0]      ``LANES``, 6
-[15:8]     revision: 1 up to release 1.2, 2 from release 1.3
-[31:16]    block identifier, 0x5654
-=========  ==================================================================
+This copy describes release 1.3, which adds header beat 0 bit [53]
+(``capped``) and reads revision 2 in ``ID``: bits [31:16] are the block
+identifier 0x5654, bits [15:8] the revision (1 up to release 1.2, 2 from
+release 1.3) and bits [7:0] ``LANES``. Everything else at the ports, cycle
+counts included, is as in release 1.2.
diff --git a/model/vtx_model.py b/model/vtx_model.py
index 300cb02..6d61779 100644
--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -11,7 +11,7 @@ RESET_CONFIG = (0x0100_0000, 0x0000_0100, 0x0000_C000, 0x0000_4000, 0x0000_0020)
 
 # ID register of each release; revision 2 adds the capped flag of header beat 0
 ID_WORDS = {"1.2": 0x5654_0106, "1.3": 0x5654_0206}
-DEFAULT_RELEASE = "1.2"
+DEFAULT_RELEASE = "1.3"
 
 
 def id_word(release=DEFAULT_RELEASE):
diff --git a/rtl/inverurie_vtx.sv b/rtl/inverurie_vtx.sv
index f395734..e7fafaa 100644
--- a/rtl/inverurie_vtx.sv
+++ b/rtl/inverurie_vtx.sv
@@ -525,6 +525,7 @@ module inverurie_vtx
   logic        ev_over;
   logic        ev_framing;
   logic        ev_reset_flag;
+  logic        ev_capped;
   logic [31:0] ev_cutoff;
   logic [5:0]  ev_sweeps;
   logic [11:0] ev_sweep_cycles;
@@ -584,6 +585,7 @@ module inverurie_vtx
     .ev_over         (ev_over),
     .ev_framing      (ev_framing),
     .ev_reset_flag   (ev_reset_flag),
+    .ev_capped       (ev_capped),
     .ev_cutoff       (ev_cutoff),
     .ev_sweeps       (ev_sweeps),
     .ev_sweep_cycles (ev_sweep_cycles),
@@ -611,6 +613,7 @@ module inverurie_vtx
     .ev_count        (ev_count),
     .ev_over         (ev_over),
     .ev_framing      (ev_framing),
+    .ev_capped       (ev_capped),
     .ev_cutoff       (ev_cutoff),
     .ev_sweeps       (ev_sweeps),
     .ev_sweep_cycles (ev_sweep_cycles),
diff --git a/rtl/vtx_out.sv b/rtl/vtx_out.sv
index e7a5e96..b336474 100644
--- a/rtl/vtx_out.sv
+++ b/rtl/vtx_out.sv
@@ -14,6 +14,7 @@ module vtx_out
   input  logic [8:0]        ev_count,
   input  logic              ev_over,
   input  logic              ev_framing,
+  input  logic              ev_capped,
   input  logic [31:0]       ev_cutoff,
   input  logic [5:0]        ev_sweeps,
   input  logic [11:0]       ev_sweep_cycles,
@@ -58,7 +59,7 @@ module vtx_out
   logic [8:0]        track_total;
   logic [4:0]        vertex_total;
   logic [31:0]       cutoff;
-  logic [52:0]       header0;
+  logic [53:0]       header0;
   logic [53:0]       header1;
   logic [15:0][11:0] vertex_y;
   logic [15:0][16:0] vertex_m0;
@@ -123,7 +124,7 @@ module vtx_out
       track_total <= ev_count;
       vertex_total <= fin_count;
       cutoff <= ev_cutoff;
-      header0 <= {reset_flag, ev_framing, ev_over, ev_sweeps, fin_count, ev_count, event_number, ev_id};
+      header0 <= {ev_capped, reset_flag, ev_framing, ev_over, ev_sweeps, fin_count, ev_count, event_number, ev_id};
       header1 <= {ev_total_cycles, ev_turn_max, ev_turn_cycles, ev_fill_cycles, ev_sweep_cycles};
       vertex_y <= fin_y;
       vertex_m0 <= fin_m0;
@@ -566,7 +567,7 @@ module vtx_out
   always_ff @(posedge gated_clk) begin
     if (emit_advance) begin
       case (phase)
-        HEADER0: emit_beat <= {1'b1, 1'b0, 11'd0, header0};
+        HEADER0: emit_beat <= {1'b1, 1'b0, 10'd0, header0};
         HEADER1: emit_beat <= {1'b0, 1'b0, 10'd0, header1};
         VERTEX: emit_beat <= {1'b0, vertex_last && track_total == 9'd0, 31'd0, vertex_m0[emit_vertex], emit_vertex, vertex_y[emit_vertex]};
         default: emit_beat <= {1'b0, fifo_head[60], 4'd0, fifo_head[59:0]};
diff --git a/rtl/vtx_pkg.sv b/rtl/vtx_pkg.sv
index 9ef0e54..ed5fd93 100644
--- a/rtl/vtx_pkg.sv
+++ b/rtl/vtx_pkg.sv
@@ -54,7 +54,7 @@ package vtx_pkg;
   localparam logic [31:0] CUTOFF_RESET = 32'h0000_4000;
   localparam logic [5:0] CAP_RESET = 6'd32;
 
-  // block identifier, LANES in the low byte
-  localparam logic [23:0] BLOCK_ID = 24'h5654_01;
+  // block identifier and revision, LANES in the low byte
+  localparam logic [23:0] BLOCK_ID = 24'h5654_02;
 
 endpackage
diff --git a/rtl/vtx_seq.sv b/rtl/vtx_seq.sv
index e313bdc..9faf29c 100644
--- a/rtl/vtx_seq.sv
+++ b/rtl/vtx_seq.sv
@@ -55,6 +55,7 @@ module vtx_seq
   output logic                  ev_over,
   output logic                  ev_framing,
   output logic                  ev_reset_flag,
+  output logic                  ev_capped,
   output logic [31:0]           ev_cutoff,
   output logic [5:0]            ev_sweeps,
   output logic [11:0]           ev_sweep_cycles,
@@ -476,6 +477,8 @@ module vtx_seq
     ev_over <= slot_over[anneal_slot];
     ev_framing <= slot_framing[anneal_slot];
     ev_reset_flag <= after_reset;
+    // The last sweep's temperature is still held here: the cap ended it
+    ev_capped <= !(temperature <= stop_temperature);
     ev_cutoff <= cutoff;
     ev_sweeps <= sweeps_run;
     ev_sweep_cycles <= sweep_cycles;
diff --git a/tb/vtx_tb.sv b/tb/vtx_tb.sv
index 61df80a..758bc06 100644
--- a/tb/vtx_tb.sv
+++ b/tb/vtx_tb.sv
@@ -16,7 +16,6 @@ module vtx_tb;
   localparam logic [7:0] STATUS = 8'h18;
   localparam logic [7:0] EVENTS = 8'h1C;
   localparam logic [7:0] ID = 8'h20;
-  localparam logic [31:0] ID_VALUE = 32'h5654_0106;
   localparam logic [31:0] RESET_VALUES[5] = '{32'h0100_0000, 32'h0000_0100, 32'h0000_C000, 32'h0000_4000, 32'h0000_0020};
 
   // minimum reset lengths from the interface specification
@@ -30,6 +29,9 @@ module vtx_tb;
   string test = "workload";
   string case_root = "tests/cases";
 
+  // ID of the release under test
+  logic [31:0] id_value = 32'h5654_0206;
+
   int unsigned random_state = 32'h2545_F491;
   int          errors = 0;
 
@@ -554,7 +556,7 @@ module vtx_tb;
     apb.access_now(1'b0, T_START, 32'h0, data, slverr, done);
     if (!done || slverr !== 1'b0 || data !== RESET_VALUES[0])
       error($sformatf("first read after presetn: done %0d, apb_pslverr %b, T_START 0x%08h", done, slverr, data));
-    apb_expect(ID, ID_VALUE);
+    apb_expect(ID, id_value);
   endtask
 
   task automatic pick_reset_lead();
@@ -885,7 +887,7 @@ module vtx_tb;
     int          y_first;
 
     // identifier, reset values and counts
-    apb_expect(ID, ID_VALUE);
+    apb_expect(ID, id_value);
     apb_expect(EVENTS, 32'h0);
     apb_read(STATUS, data);
     progress($sformatf("STATUS after reset 0x%08h", data));
@@ -916,7 +918,7 @@ module vtx_tb;
     apb_read(8'hFC, data, 1'b1);
     for (int i = 0; i < 5; i++)
       apb_expect(8'(4 * i), pending[i]);
-    apb_expect(ID, ID_VALUE);
+    apb_expect(ID, id_value);
     apb_expect(EVENTS, 32'h0);
 
     // writes at the ends of each range
@@ -1014,7 +1016,7 @@ module vtx_tb;
     void'(send_packet(0));
     wait_quiet(200_000);
 
-    apb_expect(ID, ID_VALUE);
+    apb_expect(ID, id_value);
     check_status();
   endtask
 
@@ -1234,6 +1236,193 @@ module vtx_tb;
     check_status();
   endtask
 
+  // Capped flag runs
+  localparam int FLAG_HOLD_CYCLES = 6000;
+
+  int flag_ones = 0;
+  int flag_zeros = 0;
+
+  task automatic load_flag_case(input string name);
+    load_case(name);
+    for (int line = 0; line < case_result_lines; line++)
+      if (case_results[line][65]) begin
+        if (case_results[line][53])
+          flag_ones++;
+        else
+          flag_zeros++;
+      end
+  endtask
+
+  task automatic report_flags(input int first);
+    for (int i = first; i < scoreboard.event_count; i++)
+      if (scoreboard.state_of(i) == 4)
+        progress($sformatf("%s: event 0x%06h capped %0d after %0d sweeps", scoreboard.e_name[i], scoreboard.e_id[i],
+                           scoreboard.e_hdr0[i][53], scoreboard.e_hdr0[i][49:44]));
+      else
+        progress($sformatf("%s: event 0x%06h %s", scoreboard.e_name[i], scoreboard.e_id[i],
+                           scoreboard.state_name(scoreboard.state_of(i))));
+  endtask
+
+  task automatic wait_header_offered(input string name);
+    for (int count = 0; count < 50_000; count++) begin
+      @(negedge clk);
+      if (res_tvalid === 1'b1 && res_tuser === 1'b1)
+        return;
+    end
+    error($sformatf("no result header offered for %s", name));
+    finish_run();
+  endtask
+
+  // Stall the result link from the beat after the last beat of the packet being sent
+  task automatic stall_after_packet();
+    for (int count = 0; count < 50_000; count++) begin
+      @(negedge clk);
+      if (res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1) begin
+        result_link.stall = 1'b1;
+        return;
+      end
+    end
+    error("no result packet ended");
+    finish_run();
+  endtask
+
+  task automatic wait_loaded(input int index);
+    for (int count = 0; count < 50_000 && scoreboard.state_of(index) < 2; count++)
+      @(posedge clk);
+  endtask
+
+  // Two events under two configurations. The first header is held while the second
+  // event loads and anneals, so its flag is decided while the first one is shown.
+  task automatic flag_sequence(input string first, input string second);
+    int first_index;
+    int second_index;
+    int start;
+
+    start = scoreboard.event_count;
+    load_flag_case(first);
+    commit_config(case_config);
+    result_link.stall = 1'b1;
+    first_index = send_packet(0);
+    wait_loaded(first_index);
+    load_flag_case(second);
+    commit_config(case_config);
+    second_index = send_packet(0);
+
+    // hold the first header
+    wait_header_offered(first);
+    progress($sformatf("header of %s held with capped %0d", first, res_tdata[53]));
+    wait_cycles(FLAG_HOLD_CYCLES);
+    if (scoreboard.state_of(first_index) != 2 || scoreboard.state_of(second_index) != 2)
+      error($sformatf("%s is %s and %s is %s at the end of the hold, so the run proves nothing", first,
+                      scoreboard.state_name(scoreboard.state_of(first_index)), second,
+                      scoreboard.state_name(scoreboard.state_of(second_index))));
+    result_link.stall = 1'b0;
+
+    // hold the second header too
+    stall_after_packet();
+    wait_header_offered(second);
+    progress($sformatf("header of %s held with capped %0d", second, res_tdata[53]));
+    wait_cycles(100);
+    result_link.stall = 1'b0;
+    wait_quiet();
+    report_flags(start);
+  endtask
+
+  // Core reset while the first event anneals, then the second event. The second runs
+  // without a commit when it is the same case, on the set sent again after the reset.
+  task automatic flag_reset_annealing(input string first, input string second, input int delay);
+    int index;
+    int start;
+
+    start = scoreboard.event_count;
+    load_flag_case(first);
+    commit_config(case_config);
+    index = send_packet(0);
+    wait_loaded(index);
+    wait_cycles(delay);
+    if (scoreboard.state_of(index) != 2)
+      error($sformatf("%s is %s, not annealing, when the core reset comes", first,
+                      scoreboard.state_name(scoreboard.state_of(index))));
+    progress($sformatf("core reset while %s anneals", first));
+    core_reset();
+    wait_quiet();
+    if (scoreboard.state_of(index) != 5)
+      error($sformatf("%s annealing at the core reset was not discarded", first));
+
+    load_flag_case(second);
+    if (second != first)
+      commit_config(case_config);
+    void'(send_packet(0));
+    wait_quiet();
+    report_flags(start);
+  endtask
+
+  // Core reset while the first header is offered and held, then the second event
+  task automatic flag_reset_held(input string first, input string second);
+    int index;
+    int start;
+
+    start = scoreboard.event_count;
+    load_flag_case(first);
+    commit_config(case_config);
+    result_link.stall = 1'b1;
+    index = send_packet(0);
+    wait_header_offered(first);
+    wait_cycles(20);
+    progress($sformatf("core reset while the header of %s is held with capped %0d", first, res_tdata[53]));
+    core_reset();
+    result_link.stall = 1'b0;
+    wait_quiet();
+    if (scoreboard.state_of(index) != 5)
+      error($sformatf("%s held at the core reset was not discarded", first));
+
+    load_flag_case(second);
+    commit_config(case_config);
+    void'(send_packet(0));
+    wait_quiet();
+    report_flags(start);
+  endtask
+
+  task automatic run_capped();
+    string names[12] = '{"capped_stop", "capped_cap", "capped_cap_early", "capped_both", "capped_one_above",
+                         "capped_one_equal", "capped_max", "capped_max_stop", "capped_max_above", "capped_top",
+                         "capped_top_far", "capped_top_stop"};
+    apb_expect(ID, id_value);
+
+    // each schedule under its own configuration
+    foreach (names[c]) begin
+      int first;
+      int start;
+      first = scoreboard.results_done;
+      start = scoreboard.event_count;
+      load_flag_case(names[c]);
+      commit_config(case_config);
+      send_case();
+      wait_quiet();
+      if (scoreboard.results_done - first != result_count)
+        error($sformatf("%s: %0d results checked, the case holds %0d", names[c], scoreboard.results_done - first,
+                        result_count));
+      report_flags(start);
+    end
+
+    progress("capped event and stop-ended event in turn, headers held");
+    flag_sequence("capped_seq_cap", "capped_seq_stop");
+    flag_sequence("capped_seq_stop", "capped_seq_cap");
+
+    progress("core resets in mid-event");
+    flag_reset_annealing("capped_seq_cap", "capped_seq_stop", 1000);
+    flag_reset_annealing("capped_seq_stop", "capped_seq_cap", 100);
+    flag_reset_annealing("capped_seq_cap", "capped_seq_cap", 1000);
+    flag_reset_held("capped_seq_cap", "capped_seq_stop");
+    flag_reset_held("capped_seq_stop", "capped_seq_cap");
+
+    apb_expect(ID, id_value);
+    progress($sformatf("%0d headers expected with capped 1 and %0d with capped 0", flag_ones, flag_zeros));
+    if (flag_ones == 0 || flag_zeros == 0)
+      error("the cases do not expect both values of the capped flag, so the run proves nothing");
+    check_status();
+  endtask
+
   // Start-up and dispatch
   initial begin
     real high_ns;
@@ -1241,11 +1430,13 @@ module vtx_tb;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("id=%h", id_value));
     random_state = random_state ^ (seed * 32'h9E37_79B9);
     if (random_state == 0)
       random_state = 1;
     high_ns = $floor(period_ns * 500.0) / 1000.0;
-    $display("vtx_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test, seed, period_ns, PCLK_PERIOD_NS);
+    $display("vtx_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns, cases %s, ID 0x%08h", test, seed, period_ns,
+             PCLK_PERIOD_NS, case_root, id_value);
 
     fork
       forever begin
@@ -1288,8 +1479,10 @@ module vtx_tb;
         run_dr4();
       end
       "review": begin
-        watchdog.limit = 200_000;
+        // release 1.3: the review run also takes the capped flag's cases and sequences
+        watchdog.limit = 500_000;
         run_review();
+        run_capped();
       end
       "stress": begin
         watchdog.limit = 800_000;
@@ -1307,6 +1500,10 @@ module vtx_tb;
         watchdog.limit = 400_000;
         run_resets();
       end
+      "capped": begin
+        watchdog.limit = 300_000;
+        run_capped();
+      end
       default: error($sformatf("unknown test %s", test));
     endcase
     if (scoreboard.outstanding() != 0) begin
diff --git a/tb/vtx_tb_scoreboard.sv b/tb/vtx_tb_scoreboard.sv
index 3cb7783..e15c9a1 100644
--- a/tb/vtx_tb_scoreboard.sv
+++ b/tb/vtx_tb_scoreboard.sv
@@ -420,8 +420,8 @@ module vtx_tb_scoreboard #(
       error($sformatf("event 0x%06h: event number %0d, expected %0d", id, beat[29:22], results_since_reset & 255));
     if (beat[52] != first_after_reset)
       error($sformatf("event 0x%06h: reset flag %0d, expected %0d", id, beat[52], first_after_reset));
-    if (beat[63:53] != 0)
-      error($sformatf("event 0x%06h: header beat 0 bits [63:53] not zero", id));
+    if (beat[63:54] != 0)
+      error($sformatf("event 0x%06h: header beat 0 bits [63:54] not zero", id));
     first_after_reset = 1'b0;
     results_since_reset++;
   endfunction
