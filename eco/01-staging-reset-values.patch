Staging register reset values: COH_THR and RES_THR reset to 8 each, as the register table gives.

diff --git a/rtl/irc_core_regs.sv b/rtl/irc_core_regs.sv
index d7f52e2..ad0cbd0 100644
--- a/rtl/irc_core_regs.sv
+++ b/rtl/irc_core_regs.sv
@@ -142,9 +142,9 @@ module irc_core_regs
       cfg_need <= 1'b1;
       cfg_enable <= 1'b0;
       cfg_range_cells <= LENGTH_BITS'(RANGE_MAX);
-      cfg_coh_thr <= 8'd24;
+      cfg_coh_thr <= 8'd8;
       cfg_pow_thr <= 8'd16;
-      cfg_res_thr <= 8'd16;
+      cfg_res_thr <= 8'd8;
       cfg_mask_radius <= 4'd2;
     end else begin
       case (cfg_state)
