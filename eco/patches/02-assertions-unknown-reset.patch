diff -ruN a/rtl/lane_ctrl.sv b/rtl/lane_ctrl.sv
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -375,19 +375,21 @@
 
   assign first_word_or_excused = (fifo_wr_valid && fifo_wr_first) || !fifo_credit_ok || flush;
 
-  a_release_ready: assert property (@(posedge clk) disable iff (rst || flush)
+  // The checks hold off while the reset is still unknown, in the first clock edges
+  // before reset_sync has passed the pin's level.
+  a_release_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush)
     !span_release || (cg_ready[0] && cg_ready[1] && relq_count != 2'd2));
-  a_grant_as_worked_out: assert property (@(posedge clk) disable iff (rst || flush)
+  a_grant_as_worked_out: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush)
     rq_grant == (rq_valid & issue_grant));
   // The two coordinate generators run in lockstep, so lane 0 speaks for both.
-  a_lanes_agree: assert property (@(posedge clk) disable iff (rst || flush)
+  a_lanes_agree: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush)
     cf_valid[0] == cf_valid[1] && cg_drop[0] == cg_drop[1] && cg_pend_gen[0] == cg_pend_gen[1] &&
     (!cf_valid[0] || (cf_first[0] == cf_first[1] && cf_gen[0] == cf_gen[1])));
 
   // A span released to idle lanes writes its first word within 11 cycles while credit is given.
   // Lint warns that a deep $past is slow in simulation, and the check needs eleven cycles of history.
   /* verilator lint_off TICKCOUNT */
-  a_release_to_first_word: assert property (@(posedge clk) disable iff (rst)
+  a_release_to_first_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     !($past(span_release && relq_count == 2'd0 && !flush, 11) &&
       !$past(first_word_or_excused, 11) && !$past(first_word_or_excused, 10) &&
       !$past(first_word_or_excused, 9) && !$past(first_word_or_excused, 8) &&
diff -ruN a/rtl/span_sched.sv b/rtl/span_sched.sv
--- a/rtl/span_sched.sv
+++ b/rtl/span_sched.sv
@@ -417,13 +417,17 @@
     end
   end
 
+  // CHECKS
+  // Both hold off while the reset is still unknown, in the first clock edges
+  // before reset_sync has passed the pin's level.
+
   // A checked head is never passed by the retirement pointer: the escape stops
   // one row below its first row, and a binding comes only after every head of
   // the previous frame has been dropped as late.
-  head_rows_held : assert property (@(posedge clk) disable iff (rst || core_flush)
+  head_rows_held : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_flush)
     !(h_state == H_READY && c_ret && !late_q));
 
-  release_latency : assert property (@(posedge clk) disable iff (rst || core_flush)
+  release_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_flush)
     !(latency_armed && latency_count == 4'd13 && !first_word && fifo_credit_ok));
 
 endmodule
diff -ruN a/rtl/span_setup.sv b/rtl/span_setup.sv
--- a/rtl/span_setup.sv
+++ b/rtl/span_setup.sv
@@ -493,8 +493,10 @@
   assign sp_fifo_rd_ptr = fifo_rd_ptr;
 
   // CHECKS
-  a_numerators_ready: assert property (@(posedge clk) disable iff (rst || flush) !n_take || (n_ready && $past(n_ready)));
-  a_fifo_room: assert property (@(posedge clk) disable iff (rst || flush) !fifo_write || fifo_count < 2'd2 || cf_pop);
-  a_release_ready: assert property (@(posedge clk) disable iff (rst || flush) !span_release || pend_ready);
+  // The checks hold off while the reset is still unknown, in the first clock edges
+  // before reset_sync has passed the pin's level.
+  a_numerators_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !n_take || (n_ready && $past(n_ready)));
+  a_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !fifo_write || fifo_count < 2'd2 || cf_pop);
+  a_release_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !span_release || pend_ready);
 
 endmodule
