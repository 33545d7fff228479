deliberate test bug: header beat 0 leaves out bit 53
--- a/build/eco/src/rtl/vtx_out.sv
+++ b/build/eco/src/rtl/vtx_out.sv
@@ -567,7 +567,7 @@
   always_ff @(posedge gated_clk) begin
     if (emit_advance) begin
       case (phase)
-        HEADER0: emit_beat <= {1'b1, 1'b0, 10'd0, header0};
+        HEADER0: emit_beat <= {1'b1, 1'b0, 11'd0, header0[52:0]};
         HEADER1: emit_beat <= {1'b0, 1'b0, 10'd0, header1};
         VERTEX: emit_beat <= {1'b0, vertex_last && track_total == 9'd0, 31'd0, vertex_m0[emit_vertex], emit_vertex, vertex_y[emit_vertex]};
         default: emit_beat <= {1'b0, fifo_head[60], 4'd0, fifo_head[59:0]};
