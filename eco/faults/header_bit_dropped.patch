deliberate test bug: the header register never takes the flag
--- a/build/eco/src/rtl/vtx_out.sv
+++ b/build/eco/src/rtl/vtx_out.sv
@@ -124,7 +124,7 @@
       track_total <= ev_count;
       vertex_total <= fin_count;
       cutoff <= ev_cutoff;
-      header0 <= {ev_capped, reset_flag, ev_framing, ev_over, ev_sweeps, fin_count, ev_count, event_number, ev_id};
+      header0 <= {1'b0, reset_flag, ev_framing, ev_over, ev_sweeps, fin_count, ev_count, event_number, ev_id};
       header1 <= {ev_total_cycles, ev_turn_max, ev_turn_cycles, ev_fill_cycles, ev_sweep_cycles};
       vertex_y <= fin_y;
       vertex_m0 <= fin_m0;
