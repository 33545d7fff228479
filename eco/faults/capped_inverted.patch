deliberate test bug: the flag inverted
--- a/build/eco/src/rtl/vtx_seq.sv
+++ b/build/eco/src/rtl/vtx_seq.sv
@@ -478,7 +478,7 @@
     ev_framing <= slot_framing[anneal_slot];
     ev_reset_flag <= after_reset;
     // The last sweep's temperature is still held here: the cap ended it
-    ev_capped <= !(temperature <= stop_temperature);
+    ev_capped <= (temperature <= stop_temperature);
     ev_cutoff <= cutoff;
     ev_sweeps <= sweeps_run;
     ev_sweep_cycles <= sweep_cycles;
