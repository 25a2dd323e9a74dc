--- a/rtl/rxfe_cmd.sv
+++ b/rtl/rxfe_cmd.sv
@@ -147,6 +147,7 @@
   logic [2:0]  queue_free;
   logic [1:0]  lost_now;
   logic [8:0]  lost_sum;
+  logic        status_read;
   report_t     bist_entry;
   report_t     packet_entry;
   report_t     busy_entry;
@@ -531,10 +532,15 @@
   assign queue_base = queue_fill - {2'd0, queue_pop};
   assign queue_free = 3'd4 - queue_base;
   assign lost_now   = ({1'b0, arrival_count} > queue_free) ? 2'(({1'b0, arrival_count}) - queue_free) : 2'd0;
-  assign lost_sum   = {1'b0, lost_reports} + {7'd0, lost_now};
 
-  // Gate the queue, its fill and the lost count, which change only with an arrival or a pop
-  assign queue_enable = ~rst_n | take_bist | take_packet | take_busy | queue_pop;
+  // Restart the lost count when a READ forms the STATUS word, which carries the count as it
+  // stood. A report lost in that cycle is the first of the new count.
+  assign status_read = (state == READ_DATA) & response_write & (work_address == 17'd3);
+  assign lost_sum    = {1'b0, lost_reports & {8{~status_read}}} + {7'd0, lost_now};
+
+  // Gate the queue, its fill and the lost count, which change only with an arrival, a pop or a
+  // read of STATUS
+  assign queue_enable = ~rst_n | take_bist | take_packet | take_busy | queue_pop | status_read;
 
   rxfe_clock_gate u_gate_queue (
     .clk         (clk),
