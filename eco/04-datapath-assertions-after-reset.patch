Assertions before reset: irc_datapath judges its input contract only from the edge after the core reset
has acted, in simulation-only code, so that random starts with the resets in sequence keep the assertions.

--- a/rtl/irc_datapath.sv
+++ b/rtl/irc_datapath.sv
@@ -57,20 +57,36 @@
   localparam int SINCE_BITS = $clog2(WINDOW + 1);
   localparam int CENTRE_BITS = 1 + 2 * SAMPLE_BITS;
 
+`ifndef SYNTHESIS
+  // Judge the inputs only from the edge after the core reset has acted, because from a random start they
+  // hold any value until then. The flag starts from its declaration, and the antecedent samples it, so
+  // that the edge at which the reset acts is not judged either.
+  bit reset_done = 1'b0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_done <= 1'b1;
+    end
+  end
+
   // input contract
-  assert property (@(posedge clk) disable iff (!rst_n) adv && in_valid && in_first |-> in_cell == '0);
-  assert property (@(posedge clk) disable iff (!rst_n) adv && in_valid && in_start |-> in_first);
   assert property (@(posedge clk) disable iff (!rst_n)
-                   adv && in_valid |-> in_len >= LENGTH_BITS'(RANGE_MIN) && {1'b0, in_cell} < in_len);
+                   reset_done && adv && in_valid && in_first |-> in_cell == '0);
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   reset_done && adv && in_valid && in_start |-> in_first);
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   reset_done && adv && in_valid |-> in_len >= LENGTH_BITS'(RANGE_MIN) && {1'b0, in_cell} < in_len);
 
   // absent cells arrive as zero
   assert property (@(posedge clk) disable iff (!rst_n)
-                   adv && in_valid && !in_centre_present |-> in_centre_i == '0 && in_centre_q == '0);
+                   reset_done && adv && in_valid && !in_centre_present |-> in_centre_i == '0 && in_centre_q == '0);
 
   for (genvar lane = 0; lane < NEIGHBORS; lane++) begin : g_absent
     assert property (@(posedge clk) disable iff (!rst_n)
-                     adv && in_valid && !in_nb_present[lane] |-> in_nb_i[lane] == '0 && in_nb_q[lane] == '0);
+                     reset_done && adv && in_valid && !in_nb_present[lane]
+                     |-> in_nb_i[lane] == '0 && in_nb_q[lane] == '0);
   end
+`endif
 
   // step control line
   logic                  centre_tag;
