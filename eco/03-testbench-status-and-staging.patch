Testbench: the reset include is found through the include path, the resets run checks STATUS bit 1 at
the edges around the end of its window after an APB reset, and a unit bench checks the staging reset values.

--- a/tb/quanah_irc_tb.sv
+++ b/tb/quanah_irc_tb.sv
@@ -2107,7 +2107,7 @@
     foreach (cases[i]) play_case(cases[i], 1'b0);
   endtask
 
-  `include "tb/quanah_irc_resets.svh"
+  `include "quanah_irc_resets.svh"
 
   // Watchdog
 
--- a/tb/quanah_irc_resets.svh
+++ b/tb/quanah_irc_resets.svh
@@ -12,12 +12,23 @@
   localparam int ALTERNATIVE_MAX = 1 << 16;
   localparam int APB_RELEASE_WAITS = 2;
 
+  // STATUS bit 1 after an APB reset alone reads 1 up to this apb_clk edge after the release and 0 from
+  // the next edge on, as the APB side's view of the core restarts with its own reset
+  localparam int APB_STATUS_CORE_EDGES = 7;
+
   string       reset_case_dir = "tests/cases/resets";
   logic [63:0] reset_events [EVENT_MAX + 1];
   int          reset_event_count = 0;
   logic [31:0] alternatives [ALTERNATIVE_MAX + 1];
   int          alternative_count = 0;
   int          reset_events_done = 0;
+  int          apb_release_edges = 0;
+
+  // count the rising apb_clk edges since apb_rst_n rose
+  always @(posedge apb_clk or negedge apb_rst_n) begin
+    if (apb_rst_n !== 1'b1) apb_release_edges = 0;
+    else apb_release_edges++;
+  end
 
   // Loading a reset case
 
@@ -75,6 +86,33 @@
     end
   endtask
 
+  // Read STATUS in a read that samples at the given apb_clk edge after an APB reset alone, and check
+  // bit 1 against APB_STATUS_CORE_EDGES. The call must come before edge sample_edge - 1.
+  task automatic expect_status_at_edge(int sample_edge, string where, output logic [31:0] value);
+    logic err;
+    bit   ok;
+    logic expected;
+    if (apb_release_edges > sample_edge - 2) begin
+      fail($sformatf("bench: %s: a STATUS read can no longer sample at apb_clk edge %0d", where, sample_edge));
+    end
+    while (apb_release_edges < sample_edge - 2) begin
+      @(posedge apb_clk);
+      #1;
+    end
+    apb_access(1'b0, A_STATUS, 32'h0, 1'b1, value, err, ok);
+    if (!ok || apb_release_edges != sample_edge) begin
+      fail($sformatf("bench: %s: the STATUS read sampled at apb_clk edge %0d after the release, not %0d", where,
+                     apb_release_edges, sample_edge));
+      return;
+    end
+    expected = (sample_edge <= APB_STATUS_CORE_EDGES);
+    note($sformatf("resets: STATUS reads %h at apb_clk edge %0d after the %s", value, sample_edge, where));
+    if (value[1] !== expected) begin
+      fail($sformatf("%s: STATUS bit 1 reads %b at apb_clk edge %0d after the release, expected %b", where, value[1],
+                     sample_edge, expected));
+    end
+  endtask
+
   task automatic expect_copy_before(longint marker, string where);
     wait_core_idle();
     if (stim_ptr >= marker) fail($sformatf("bench: %s: the copy was staged at sample %0d, after the marker at %0d",
@@ -162,9 +200,9 @@
         #(apb_reset_ns);
         apb_reset_release();
         expect_first_read("APB reset");
-        reg_read(A_STATUS, value);
+        expect_status_at_edge(5, "APB reset", value);
         if (value[0] !== 1'b1) fail($sformatf("STATUS %h just after an APB reset, expected the copy busy", value));
-        note($sformatf("resets: STATUS reads %h just after the APB reset", value));
+        expect_status_at_edge(APB_STATUS_CORE_EDGES + 1, "APB reset", value);
         reg_read(A_CUT, value);
         if (value != 32'(cm_cut)) fail($sformatf("CUT_SWEEPS %0d after an APB reset, expected %0d", value, cm_cut));
       end
@@ -175,6 +213,7 @@
   // An APB reset released between apb_clk edges. The stimulus has a marker in the first rx_clk
   // cycle after the release, which the core takes with the configuration from before the reset.
   task automatic event_apb_marker(longint at, longint marker);
+    logic [31:0] value;
     wait_sample(at);
     #1.0;
     note($sformatf("resets: APB reset at sample %0d, marker in the first rx_clk cycle after it", at));
@@ -186,6 +225,8 @@
     if (ring_word[int'(cur_gsn % RING)][29:28] != 2'b11) begin
       fail("bench: the first rx_clk cycle after the APB reset carries no marker");
     end
+    expect_status_at_edge(APB_STATUS_CORE_EDGES, "APB reset between edges", value);
+    expect_status_at_edge(APB_STATUS_CORE_EDGES + 2, "APB reset between edges", value);
     expect_copy_before(marker, "APB reset before a marker");
   endtask
 
--- /dev/null
+++ b/tb/core_regs_reset_tb.sv
@@ -0,0 +1,144 @@
+// Staging register reset testbench
+
+module core_regs_reset_tb;
+
+  import irc_pkg::*;
+
+  localparam realtime CORE_PERIOD = 10.0;
+  localparam int      ACK_WAIT_MAX = 64;
+
+  // reset values of CTRL to MASK_RADIUS in the register map
+  localparam logic [39:0] REGISTER_RESET = {1'b0, 11'd1024, 8'd8, 8'd16, 8'd8, 4'd2};
+  localparam logic [39:0] OTHER_VALUES = {1'b1, 11'd768, 8'd40, 8'd20, 8'd24, 4'd5};
+
+  logic             clk = 1'b0;
+  logic             rst_n = 1'b0;
+  logic             cfg_req = 1'b0;
+  logic             cfg_ack;
+  logic             cfg_need;
+  logic [39:0]      source = REGISTER_RESET;
+  logic [39:0]      staged;
+  logic             snap_ack;
+  logic [5:0][31:0] snap_counts;
+  int               errors = 0;
+
+  always #(CORE_PERIOD / 2.0) clk = ~clk;
+
+  irc_core_regs u_dut (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .apb_rst_n         (1'b1),
+    .rx_rst_n          (1'b1),
+    .cfg_req           (cfg_req),
+    .cfg_ack           (cfg_ack),
+    .cfg_need          (cfg_need),
+    .src_enable        (source[39]),
+    .src_range_cells   (source[38:28]),
+    .src_coh_thr       (source[27:20]),
+    .src_pow_thr       (source[19:12]),
+    .src_res_thr       (source[11:4]),
+    .src_mask_radius   (source[3:0]),
+    .cfg_enable        (staged[39]),
+    .cfg_range_cells   (staged[38:28]),
+    .cfg_coh_thr       (staged[27:20]),
+    .cfg_pow_thr       (staged[19:12]),
+    .cfg_res_thr       (staged[11:4]),
+    .cfg_mask_radius   (staged[3:0]),
+    .snap_req          (1'b0),
+    .snap_ack          (snap_ack),
+    .snap_counts       (snap_counts),
+    .ev_cut_sweep      (1'b0),
+    .ev_dropped_sample (1'b0),
+    .ev_sweep_out      (1'b0),
+    .ev_flagged_cell   (1'b0),
+    .rx_framing_count  (2'b00),
+    .rx_overflow_count (2'b00)
+  );
+
+  function automatic void fail(string message);
+    errors++;
+    $display("ERROR   %0.1f ns: %s", $realtime, message);
+  endfunction
+
+  function automatic void note(string message);
+    $display("[%0.1f ns] %s", $realtime, message);
+  endfunction
+
+  // Compare each staged value with the expected set
+  function automatic void check_staged(string when, logic [39:0] expected);
+    string       names [6] = '{"ENABLE", "RANGE_CELLS", "COH_THR", "POW_THR", "RES_THR", "MASK_RADIUS"};
+    int          high [6] = '{39, 38, 27, 19, 11, 3};
+    int          low [6] = '{39, 28, 20, 12, 4, 0};
+    logic [39:0] got;
+    logic [39:0] want;
+    for (int i = 0; i < 6; i++) begin
+      got = (staged >> low[i]) & ((40'd1 << (high[i] - low[i] + 1)) - 1);
+      want = (expected >> low[i]) & ((40'd1 << (high[i] - low[i] + 1)) - 1);
+      if (got !== want) fail($sformatf("%s: %s staged %0d, expected %0d", when, names[i], got, want));
+    end
+    note($sformatf("%s: staged values checked", when));
+  endfunction
+
+  task automatic core_reset();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    #1;
+    check_staged("in the core reset", REGISTER_RESET);
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (12) @(posedge clk);
+    #1;
+    check_staged("after the core reset", REGISTER_RESET);
+  endtask
+
+  // Send one configuration copy through the request and acknowledge handshake
+  task automatic copy(logic [39:0] values, string what);
+    int waited;
+    @(negedge clk);
+    source = values;
+    cfg_req = 1'b1;
+    waited = 0;
+    while (cfg_ack !== 1'b1 && waited < ACK_WAIT_MAX) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (cfg_ack !== 1'b1) fail($sformatf("copy of %s: no acknowledge in %0d cycles", what, ACK_WAIT_MAX));
+    @(negedge clk);
+    cfg_req = 1'b0;
+    waited = 0;
+    while (cfg_ack !== 1'b0 && waited < ACK_WAIT_MAX) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (cfg_ack !== 1'b0) fail($sformatf("copy of %s: the acknowledge stays high", what));
+    #1;
+    check_staged($sformatf("after a copy of %s", what), values);
+  endtask
+
+  initial begin : watchdog
+    #(20000.0);
+    fail("watchdog: no finish by 20000 ns");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin : main
+    note("staging register: core reset from power-on");
+    core_reset();
+
+    // The full copy after a reset carries the register reset values.
+    copy(REGISTER_RESET, "the register reset values");
+
+    // A later reset must restore the reset values over a copied set.
+    copy(OTHER_VALUES, "other values");
+    note("staging register: core reset after a copy");
+    core_reset();
+
+    note($sformatf("staging register: %0d errors", errors));
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
