Assertion before reset: irc_history checks port 0 of each history bank only from the edge after the
core reset has acted, in simulation-only code, in place of the check in irc_history_bank.

--- a/rtl/irc_history.sv
+++ b/rtl/irc_history.sv
@@ -199,6 +199,29 @@
     );
   end
 
+`ifndef SYNTHESIS
+  // The write side keeps the sample and the flag write-back of one cycle in different slots. Check this
+  // only once the core reset has cleared the enables, which hold any value from a random start until the
+  // first edge with rst_n low. The flag takes its start value from the declaration, because a random
+  // start would set a plain variable at random as well.
+  bit reset_done = 1'b0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_done <= 1'b1;
+    end
+  end
+
+  for (genvar m = 0; m < MACROS; m++) begin : g_port0_check
+    always @(posedge clk) begin
+      if (reset_done) begin
+        assert (!(sample_en[m] === 1'b1 && flag_en[m] === 1'b1))
+          else $error("irc_history %m: sample write and flag write-back to bank %0d in the same cycle", m);
+      end
+    end
+  end
+`endif
+
   irc_crossbar u_crossbar (
     .clk                 (clk),
     .rst_n               (rst_n),
--- a/rtl/irc_history_bank.sv
+++ b/rtl/irc_history_bank.sv
@@ -54,13 +54,4 @@
     end
   end
 
-`ifndef SYNTHESIS
-  // The write side keeps the sample and the flag of one cycle in different slots. The enables are unknown until
-  // the first edge in reset, so only a definite conflict counts.
-  always @(posedge clk) begin
-    assert (!(sample_en === 1'b1 && flag_en === 1'b1))
-      else $error("irc_history_bank %m: sample write and flag write-back in the same cycle");
-  end
-`endif
-
 endmodule
