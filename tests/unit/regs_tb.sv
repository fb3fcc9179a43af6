// Register, configuration and counter testbench

module regs_tb;

  import irc_pkg::*;

  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime RX_PERIOD = 12.5;
  localparam realtime APB_PERIOD = 40.0;

  // shortest resets at the pins
  localparam realtime APB_RESET_MIN = 1 * APB_PERIOD;
  localparam realtime CORE_RESET_MIN = 2 * APB_PERIOD;
  localparam realtime RX_RESET_MIN = 4 * RX_PERIOD;

  localparam int CFG_BITS = 40;

  // reset values of CTRL to MASK_RADIUS in the register map
  localparam logic [CFG_BITS-1:0] CFG_RESET = {1'b0, 11'd1024, 8'd8, 8'd16, 8'd8, 4'd2};

  localparam int FRAMING = 0;
  localparam int OVERFLOW = 1;
  localparam int CUT = 2;
  localparam int SWEEPS_OUT = 3;
  localparam int FLAGGED = 4;
  localparam int DROPPED = 5;

  // Clocks run slightly off their nominal periods so that their phases drift.
  // apb_shift stretches one APB half period to set the phase of an access.
  logic    core_clk = 1'b0;
  logic    rx_clk = 1'b0;
  logic    apb_clk = 1'b0;
  realtime apb_shift = 0.0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RX_PERIOD * 1.0003 / 2.0) rx_clk = ~rx_clk;

  always begin
    #(APB_PERIOD * 1.0001 / 2.0 + apb_shift);
    apb_shift = 0.0;
    apb_clk = ~apb_clk;
  end

  // resets
  logic core_rst_pin_n = 1'b0;
  logic rx_rst_pin_n = 1'b0;
  logic apb_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic rx_rst_n;
  logic apb_rst_n;

  irc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .rst_n_out (core_rst_n)
  );

  irc_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_pin_n),
    .rst_n_out (rx_rst_n)
  );

  irc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_pin_n),
    .rst_n_out (apb_rst_n)
  );

  // APB bus
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [7:0]  paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // APB side of the crossings
  logic                   cfg_req;
  logic                   snap_req;
  logic [CFG_BITS-1:0]    src_bus;
  logic                   cfg_ack_late;
  logic                   cfg_need_late;
  logic                   snap_ack_late;
  logic [5:0][31:0]       snap_counts_late;
  logic                   core_rst_late_n;

  // core side of the crossings
  logic                   cfg_ack;
  logic                   cfg_need;
  logic                   snap_ack;
  logic [5:0][31:0]       snap_counts;
  logic                   cfg_req_late;
  logic                   snap_req_late;
  logic [CFG_BITS-1:0]    src_late;
  logic                   apb_rst_late_n;
  logic                   rx_rst_late_n;
  logic [3:0]             rx_counts;
  logic [3:0]             rx_counts_late;

  logic                   cfg_enable;
  logic [LENGTH_BITS-1:0] cfg_range_cells;
  logic [7:0]             cfg_coh_thr;
  logic [7:0]             cfg_pow_thr;
  logic [7:0]             cfg_res_thr;
  logic [3:0]             cfg_mask_radius;
  logic [CFG_BITS-1:0]    staged_bus;

  logic                   ev_cut_sweep = 1'b0;
  logic                   ev_dropped_sample = 1'b0;
  logic                   ev_sweep_out = 1'b0;
  logic                   ev_flagged_cell = 1'b0;

  irc_regs u_regs (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .core_rst_n      (core_rst_late_n),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack_late),
    .cfg_need        (cfg_need_late),
    .src_enable      (src_bus[39]),
    .src_range_cells (src_bus[38:28]),
    .src_coh_thr     (src_bus[27:20]),
    .src_pow_thr     (src_bus[19:12]),
    .src_res_thr     (src_bus[11:4]),
    .src_mask_radius (src_bus[3:0]),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack_late),
    .snap_counts     (snap_counts_late)
  );

  irc_core_regs u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_late_n),
    .rx_rst_n          (rx_rst_late_n),
    .cfg_req           (cfg_req_late),
    .cfg_ack           (cfg_ack),
    .cfg_need          (cfg_need),
    .src_enable        (src_late[39]),
    .src_range_cells   (src_late[38:28]),
    .src_coh_thr       (src_late[27:20]),
    .src_pow_thr       (src_late[19:12]),
    .src_res_thr       (src_late[11:4]),
    .src_mask_radius   (src_late[3:0]),
    .cfg_enable        (cfg_enable),
    .cfg_range_cells   (cfg_range_cells),
    .cfg_coh_thr       (cfg_coh_thr),
    .cfg_pow_thr       (cfg_pow_thr),
    .cfg_res_thr       (cfg_res_thr),
    .cfg_mask_radius   (cfg_mask_radius),
    .snap_req          (snap_req_late),
    .snap_ack          (snap_ack),
    .snap_counts       (snap_counts),
    .ev_cut_sweep      (ev_cut_sweep),
    .ev_dropped_sample (ev_dropped_sample),
    .ev_sweep_out      (ev_sweep_out),
    .ev_flagged_cell   (ev_flagged_cell),
    .rx_framing_count  (rx_counts_late[1:0]),
    .rx_overflow_count (rx_counts_late[3:2])
  );

  assign staged_bus = {cfg_enable, cfg_range_cells, cfg_coh_thr, cfg_pow_thr, cfg_res_thr, cfg_mask_radius};

  // Give every bit that crosses a domain its own random delay within the
  // crossing bound, so that captures can see a mixture of old and new bits.
  realtime src_delay [CFG_BITS];
  realtime count_delay [192];
  realtime rx_delay [4];
  realtime level_delay [8];

  for (genvar i = 0; i < CFG_BITS; i++) begin : g_src
    always @(src_bus[i]) src_late[i] <= #(src_delay[i]) src_bus[i];
  end

  for (genvar i = 0; i < 192; i++) begin : g_count
    always @(snap_counts[i / 32][i % 32]) snap_counts_late[i / 32][i % 32] <= #(count_delay[i]) snap_counts[i / 32][i % 32];
  end

  for (genvar i = 0; i < 4; i++) begin : g_rx
    always @(rx_counts[i]) rx_counts_late[i] <= #(rx_delay[i]) rx_counts[i];
  end

  always @(cfg_req) cfg_req_late <= #(level_delay[0]) cfg_req;
  always @(snap_req) snap_req_late <= #(level_delay[1]) snap_req;
  always @(cfg_ack) cfg_ack_late <= #(level_delay[2]) cfg_ack;
  always @(cfg_need) cfg_need_late <= #(level_delay[3]) cfg_need;
  always @(snap_ack) snap_ack_late <= #(level_delay[4]) snap_ack;
  always @(apb_rst_n) apb_rst_late_n <= #(level_delay[5]) apb_rst_n;
  always @(core_rst_n) core_rst_late_n <= #(level_delay[6]) core_rst_n;
  always @(rx_rst_n) rx_rst_late_n <= #(level_delay[7]) rx_rst_n;

  // start the delayed copies equal once every domain is in reset
  initial begin
    #(2 * APB_PERIOD);
    src_late = src_bus;
    snap_counts_late = snap_counts;
    rx_counts_late = rx_counts;
    cfg_req_late = cfg_req;
    snap_req_late = snap_req;
    cfg_ack_late = cfg_ack;
    cfg_need_late = cfg_need;
    snap_ack_late = snap_ack;
    apb_rst_late_n = apb_rst_n;
    core_rst_late_n = core_rst_n;
    rx_rst_late_n = rx_rst_n;
  end

  function automatic realtime crossing_delay();
    return $urandom_range(9000) / 1000.0;
  endfunction

  function automatic void randomize_crossings();
    foreach (src_delay[i]) src_delay[i] = crossing_delay();
    foreach (count_delay[i]) count_delay[i] = crossing_delay();
    foreach (level_delay[i]) level_delay[i] = crossing_delay();
    // keep the Gray count bits within one receive period of each other
    foreach (rx_delay[i]) rx_delay[i] = $urandom_range(6000) / 1000.0;
  endfunction

  // error reporting
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int group_errors = 0;

  function automatic void report(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void group_start();
    group_errors = errors;
  endfunction

  function automatic void group_end(input string name);
    if (errors == group_errors) begin
      passed++;
      $display("%t pass %s", $realtime, name);
    end else begin
      failed++;
      $display("%t FAIL %s", $realtime, name);
    end
  endfunction

  // Every value the staging register takes must be a complete set that the
  // APB registers held at some time, or the reset set.
  bit legal_sets [logic [CFG_BITS-1:0]];
  logic [CFG_BITS-1:0] staged_last = CFG_RESET;
  int commits = 0;

  always @(src_bus) legal_sets[src_bus] = 1'b1;

  always @(posedge core_clk) begin
    #0.1;
    if (staged_bus !== staged_last) begin
      if (core_rst_n && !legal_sets.exists(staged_bus)) begin
        report($sformatf("torn configuration staged: %h", staged_bus));
      end
      if (core_rst_n) begin
        commits++;
      end
      staged_last = staged_bus;
    end
  end

  // Count the captures that the reset check throws away, and those among them
  // that were really torn, to show that the sweep reaches the hazard.
  int discarded = 0;
  int torn_captures = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && u_core.cfg_state == 2'd1 && u_core.check_count == 3'd5) begin
      if (!legal_sets.exists({u_core.pending_enable, u_core.pending_range_cells, u_core.pending_coh_thr,
                              u_core.pending_pow_thr, u_core.pending_res_thr, u_core.pending_mask_radius})) begin
        torn_captures++;
      end
      if (!(u_core.intact && u_core.apb_active)) begin
        discarded++;
      end
    end
  end

  // The sources may change only where a request rises, or in an APB reset.
  logic [CFG_BITS-1:0] src_last = CFG_RESET;
  logic                req_last = 1'b0;

  always @(posedge apb_clk) begin
    #0.1;
    if (apb_rst_n && src_bus !== src_last && !(cfg_req && !req_last)) begin
      report($sformatf("sources change from %h to %h outside a request", src_last, src_bus));
    end
    src_last = src_bus;
    req_last = cfg_req;
  end

  // A counter read must never complete while the core has been in reset
  // long enough for the APB side to see it.
  int core_down = 0;

  always @(posedge apb_clk) begin
    if (psel && penable && !pwrite && paddr >= 8'h20 && paddr <= 8'h37 && pready && core_down >= 3) begin
      report("counter read completes while the core is in reset");
    end
    core_down = core_rst_n ? 0 : core_down + 1;
  end

  // no control output is unknown once the resets have been applied
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && $isunknown({pready, pslverr, prdata, cfg_req, snap_req, cfg_ack, cfg_need, snap_ack, staged_bus})) begin
      report("unknown control output");
    end
  end

  // core events
  bit core_events_on = 1'b0;
  bit rx_events_on = 1'b0;
  longint unsigned model [6];

  always @(negedge core_clk) begin
    ev_cut_sweep <= core_events_on && ($urandom_range(9) == 0);
    ev_dropped_sample <= core_events_on && ($urandom_range(1) == 0);
    ev_sweep_out <= core_events_on && ($urandom_range(19) == 0);
    ev_flagged_cell <= core_events_on && ($urandom_range(3) == 0);
  end

  function automatic void model_count(input int index, input int step);
    model[index] += 64'(step);
    if (model[index] > 64'hFFFF_FFFF) begin
      model[index] = 64'hFFFF_FFFF;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      foreach (model[i]) model[i] = 0;
    end else begin
      model_count(CUT, int'(ev_cut_sweep));
      model_count(DROPPED, int'(ev_dropped_sample));
      model_count(SWEEPS_OUT, int'(ev_sweep_out));
      model_count(FLAGGED, int'(ev_flagged_cell));
    end
  end

  // receive events, counted in Gray code as the receive unit does
  logic framing_next = 1'b0;
  logic overflow_next = 1'b0;
  longint unsigned rx_generated [2] = '{0, 0};

  always @(negedge rx_clk) begin
    framing_next <= rx_events_on && ($urandom_range(1) == 0);
    overflow_next <= rx_events_on && ($urandom_range(15) == 0);
  end

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_counts <= '0;
    end else begin
      if (framing_next) begin
        rx_counts[1:0] <= {rx_counts[0], ~rx_counts[1]};
        rx_generated[0]++;
      end
      if (overflow_next) begin
        rx_counts[3:2] <= {rx_counts[2], ~rx_counts[3]};
        rx_generated[1]++;
      end
    end
  end

  // the model takes the receive events once they have crossed
  task automatic take_rx_events();
    model_count(FRAMING, int'(rx_generated[0]));
    model_count(OVERFLOW, int'(rx_generated[1]));
    rx_generated[0] = 0;
    rx_generated[1] = 0;
  endtask

  // shadow of the APB registers
  logic [CFG_BITS-1:0] shadow = CFG_RESET;

  function automatic logic [CFG_BITS-1:0] shadow_write(input logic [CFG_BITS-1:0] set, input int index,
                                                       input logic [31:0] value);
    logic [CFG_BITS-1:0] result;
    result = set;
    case (index)
      0: result[39] = value[0];
      1: result[38:28] = (value < 64) ? 11'd64 : ((value > 1024) ? 11'd1024 : value[10:0]);
      2: result[27:20] = value[7:0];
      3: result[19:12] = value[7:0];
      4: result[11:4] = value[7:0];
      5: result[3:0] = (value > 8) ? 4'd8 : value[3:0];
      default: ;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] shadow_field(input logic [CFG_BITS-1:0] set, input int index);
    case (index)
      0: return {31'd0, set[39]};
      1: return {21'd0, set[38:28]};
      2: return {24'd0, set[27:20]};
      3: return {24'd0, set[19:12]};
      4: return {24'd0, set[11:4]};
      5: return {28'd0, set[3:0]};
      default: return '0;
    endcase
  endfunction

  function automatic string field_name(input int index);
    case (index)
      0: return "ENABLE";
      1: return "RANGE_CELLS";
      2: return "COH_THR";
      3: return "POW_THR";
      4: return "RES_THR";
      default: return "MASK_RADIUS";
    endcase
  endfunction

  // staging register reset values
  function automatic void check_staged_reset(input string when);
    logic [31:0] staged_value;
    logic [31:0] reset_value;
    for (int i = 0; i < 6; i++) begin
      staged_value = shadow_field(staged_bus, i);
      reset_value = shadow_field(CFG_RESET, i);
      if (staged_value !== reset_value) begin
        report($sformatf("%s: %s staged %0d, expected %0d", when, field_name(i), staged_value, reset_value));
      end
    end
  endfunction

  // Check once at the first core edge in each reset and once at the first edge
  // after it. No copy can commit at that edge, because the core's request
  // synchronizer was cleared in the reset.
  bit in_core_reset = 1'b0;
  int staged_reset_checks = 0;

  always @(posedge core_clk) begin
    #0.1;
    if (core_rst_n === 1'b0 && !in_core_reset) begin
      check_staged_reset("in a core reset");
      in_core_reset = 1'b1;
      staged_reset_checks++;
    end else if (core_rst_n === 1'b1 && in_core_reset) begin
      check_staged_reset("after a core reset");
      in_core_reset = 1'b0;
      staged_reset_checks++;
    end
  end

  // APB master. An APB reset aborts an access in flight, as the bus would be
  // reset with it.
  bit abort = 1'b0;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output int waits,
                            output bit done);
    done = 1'b0;
    waits = 0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge apb_clk);
    #1;
    if (abort) begin
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge apb_clk);
    #1;
    if (abort) begin
      return;
    end
    penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (abort) begin
        return;
      end
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 4000) begin
        report($sformatf("access to %h never completes", address));
        break;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    done = 1'b1;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    if (write && address < 8'h18 && done) begin
      shadow = shadow_write(shadow, int'(address[4:2]), data);
    end
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, output int waits);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1'b1, address, data, rdata, slverr, waits, done);
    if (done && slverr) begin
      report($sformatf("write to %h gives an error", address));
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] rdata, output int waits);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, rdata, slverr, waits, done);
    if (done && slverr) begin
      report($sformatf("read of %h gives an error", address));
    end
  endtask

  // A completed configuration write must already be staged, unless a core
  // reset cleared the staging register after the commit.
  int core_resets = 0;

  always @(negedge core_rst_n) core_resets++;

  task automatic config_write(input int index, input logic [31:0] value);
    int waits;
    int resets_before;
    resets_before = core_resets;
    apb_write(8'(index * 4), value, waits);
    if (!abort && core_resets == resets_before && staged_bus !== src_bus) begin
      report($sformatf("write to register %0d completes before it is staged", index));
    end
  endtask

  task automatic check_register(input int index, input logic [31:0] expected);
    logic [31:0] value;
    int waits;
    apb_read(8'(index * 4), value, waits);
    if (value !== expected) begin
      report($sformatf("register %0d reads %h, expected %h", index, value, expected));
    end
    if (waits != 0) begin
      report($sformatf("read of register %0d waits %0d cycles", index, waits));
    end
  endtask

  // Wait until no transfer is pending, then compare the APB registers, the
  // staging register and the shadow.
  task automatic settle_config(input string where);
    logic [31:0] status;
    int waits;
    int polls;
    polls = 0;
    do begin
      apb_read(8'h18, status, waits);
      polls++;
    end while (status != 0 && polls < 200);
    if (status !== 32'd0) begin
      report($sformatf("%s: status stays %h", where, status));
    end
    if (src_bus !== shadow) begin
      report($sformatf("%s: APB registers %h, expected %h", where, src_bus, shadow));
    end
    if (staged_bus !== shadow) begin
      report($sformatf("%s: staged %h, expected %h", where, staged_bus, shadow));
    end
  endtask

  // Stop the events, let them cross and compare every counter.
  task automatic check_counters(input string where);
    logic [31:0] value;
    int waits;
    core_events_on = 1'b0;
    rx_events_on = 1'b0;
    repeat (20) @(posedge core_clk);
    take_rx_events();
    for (int i = 0; i < 6; i++) begin
      apb_read(8'(8'h20 + i * 4), value, waits);
      if (64'(value) != model[i]) begin
        report($sformatf("%s: counter %0d reads %0d, expected %0d", where, i, value, model[i]));
      end
    end
  endtask

  task automatic pulse_reset(ref logic pin, input realtime length);
    pin = 1'b0;
    #(length);
    pin = 1'b1;
  endtask

  task automatic apb_reset(input realtime length);
    abort = 1'b1;
    apb_rst_pin_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    shadow = CFG_RESET;
    #(length);
    apb_rst_pin_n = 1'b1;
    @(posedge apb_clk);
    abort = 1'b0;
  endtask

  task automatic wait_apb_up();
    wait (apb_rst_n);
    @(posedge apb_clk);
  endtask

  // test sequence
  logic [31:0] value;
  int          waits;
  logic [31:0] range_values [8] = '{32'd0, 32'd63, 32'd64, 32'd65, 32'd1023, 32'd1024, 32'd1025, 32'hFFFF_FFFF};
  logic [31:0] radius_values [5] = '{32'd0, 32'd8, 32'd9, 32'd15, 32'h8000_0003};
  logic [31:0] busy_values [6] = '{32'd1, 32'd768, 32'h5A, 32'hC3, 32'h69, 32'd7};

  initial begin
    $timeformat(-9, 1, " ns", 12);
    randomize_crossings();
    #(3 * APB_PERIOD);
    checking = 1'b1;
    core_rst_pin_n = 1'b1;
    rx_rst_pin_n = 1'b1;
    apb_rst_pin_n = 1'b1;
    wait_apb_up();

    $display("regs_tb: reset values and decoding");
    group_start();
    for (int i = 0; i < 6; i++) begin
      check_register(i, shadow_field(CFG_RESET, i));
    end
    settle_config("after reset");
    check_register(7, 32'd0);
    begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      apb_access(1'b0, 8'h38, '0, rdata, slverr, waits, done);
      if (!slverr || rdata !== 32'd0 || waits != 0) begin
        report("read of 0x38 is not refused at once");
      end
      apb_access(1'b1, 8'hFC, 32'hFFFF_FFFF, rdata, slverr, waits, done);
      if (!slverr || waits != 0) begin
        report("write to 0xFC is not refused at once");
      end
      apb_access(1'b1, 8'h18, 32'h3, rdata, slverr, waits, done);
      apb_access(1'b1, 8'h24, 32'h1234, rdata, slverr, waits, done);
      if (slverr || waits != 0) begin
        report("write to a read-only register waits or fails");
      end
      apb_access(1'b1, 8'h1C, 32'h1, rdata, slverr, waits, done);
      if (slverr) begin
        report("write to 0x1C gives an error");
      end
    end
    // paddr[1:0] is ignored
    apb_write(8'h07, 32'd300, waits);
    check_register(1, 32'd300);
    settle_config("after writes to read-only addresses");
    group_end("reset values and decoding");

    $display("regs_tb: clamped fields");
    group_start();
    foreach (range_values[i]) begin
      config_write(1, range_values[i]);
      check_register(1, shadow_field(shadow, 1));
    end
    foreach (radius_values[i]) begin
      config_write(5, radius_values[i]);
      check_register(5, shadow_field(shadow, 5));
    end
    settle_config("after clamped writes");
    group_end("clamped fields");

    $display("regs_tb: writes at every phase of the core clock");
    group_start();
    for (int offset = 0; offset < 40; offset++) begin
      randomize_crossings();
      @(posedge core_clk);
      apb_shift = offset * 0.25;
      config_write($urandom_range(5), $urandom);
      if (offset % 8 == 7) begin
        settle_config($sformatf("offset %0d", offset));
      end
    end
    settle_config("after the phase sweep");
    group_end("writes at every phase of the core clock");

    $display("regs_tb: odd and even numbers of commits, then one reset alone");
    for (int count = 1; count <= 4; count++) begin
      for (int kind = 0; kind < 2; kind++) begin
        string domain;
        domain = (kind == 0) ? "core" : "APB";
        group_start();
        randomize_crossings();
        for (int n = 0; n < count; n++) begin
          config_write(2 + n % 4, 32'(count * 16 + n + 1));
        end
        config_write(0, 1);
        if (kind == 0) begin
          pulse_reset(core_rst_pin_n, CORE_RESET_MIN + (count % 2) * APB_PERIOD);
        end else begin
          apb_reset(APB_RESET_MIN + (count % 2) * APB_PERIOD);
          wait_apb_up();
        end
        settle_config($sformatf("%0d commits then %s reset", count + 1, domain));
        group_end($sformatf("%0d commits then %s reset alone", count + 1, domain));
      end
    end

    $display("regs_tb: APB reset during a configuration capture");
    group_start();
    for (int step = 0; step < 200; step++) begin
      randomize_crossings();
      for (int i = 0; i < 6; i++) begin
        config_write(i, busy_values[i]);
      end
      fork
        config_write(2, (step % 2 == 1) ? 32'h3C : 32'hA5);
        begin
          @(posedge apb_clk);
          #(step * 2.0 + 0.3);
          apb_reset(APB_RESET_MIN + (step % 2) * APB_PERIOD);
        end
      join
      wait_apb_up();
      settle_config($sformatf("APB reset %0d ns into a write", step * 2));
    end
    $display("regs_tb: %0d commits checked, %0d captures discarded, %0d of them torn", commits, discarded, torn_captures);
    group_end("APB reset during a configuration capture");

    $display("regs_tb: core reset during a configuration transfer");
    group_start();
    for (int step = 0; step < 60; step++) begin
      randomize_crossings();
      fork
        config_write(1 + step % 5, 32'(64 + step));
        begin
          @(posedge apb_clk);
          #(step * 5.0 + 0.7);
          pulse_reset(core_rst_pin_n, CORE_RESET_MIN + (step % 2) * APB_PERIOD);
        end
      join
      settle_config($sformatf("core reset %0d ns into a write", step * 5));
    end
    group_end("core reset during a configuration transfer");

    $display("regs_tb: access in the first cycle after each reset");
    group_start();
    config_write(1, 512);
    apb_reset(APB_RESET_MIN);
    wait (apb_rst_n);
    check_register(1, 32'd1024);
    config_write(3, 99);
    settle_config("write right after an APB reset");
    pulse_reset(core_rst_pin_n, CORE_RESET_MIN);
    wait (core_rst_n);
    apb_read(8'h20, value, waits);
    if (value !== 32'd0) begin
      report($sformatf("first counter read after a core reset gives %0d", value));
    end
    config_write(0, 1);
    settle_config("access right after a core reset");
    pulse_reset(rx_rst_pin_n, RX_RESET_MIN);
    wait (rx_rst_n);
    apb_read(8'h20, value, waits);
    config_write(4, 7);
    settle_config("access right after a receive reset");
    group_end("access in the first cycle after each reset");

    $display("regs_tb: counters");
    group_start();
    pulse_reset(core_rst_pin_n, CORE_RESET_MIN);
    repeat (10) @(posedge core_clk);
    take_rx_events();
    foreach (model[i]) model[i] = 0;
    core_events_on = 1'b1;
    rx_events_on = 1'b1;
    repeat (3000) @(posedge core_clk);
    check_counters("events running");
    group_end("counters");

    $display("regs_tb: counters across receive and APB resets");
    group_start();
    for (int n = 0; n < 20; n++) begin
      randomize_crossings();
      core_events_on = 1'b1;
      rx_events_on = 1'b1;
      repeat (200 + $urandom_range(200)) @(posedge core_clk);
      rx_events_on = 1'b0;
      repeat (20) @(posedge core_clk);
      pulse_reset(rx_rst_pin_n, RX_RESET_MIN + (n % 2) * RX_PERIOD);
      repeat (20) @(posedge core_clk);
      rx_events_on = 1'b1;
      repeat (200) @(posedge core_clk);
      apb_reset(APB_RESET_MIN + (n % 2) * APB_PERIOD);
      wait_apb_up();
      check_counters($sformatf("receive and APB reset %0d", n));
      settle_config($sformatf("receive and APB reset %0d", n));
    end
    group_end("counters across receive and APB resets");

    $display("regs_tb: receive resets while events stream");
    group_start();
    for (int n = 0; n < 40; n++) begin
      longint unsigned start_count [2];
      longint unsigned generated [2];
      logic [31:0] seen [2];
      randomize_crossings();
      check_counters($sformatf("before stream reset %0d", n));
      start_count[0] = model[FRAMING];
      start_count[1] = model[OVERFLOW];
      rx_events_on = 1'b1;
      repeat (100 + $urandom_range(100)) @(posedge rx_clk);
      #($urandom_range(12000) / 1000.0);
      pulse_reset(rx_rst_pin_n, RX_RESET_MIN + (n % 2) * RX_PERIOD);
      repeat (100) @(posedge rx_clk);
      rx_events_on = 1'b0;
      repeat (20) @(posedge core_clk);
      generated[0] = rx_generated[0];
      generated[1] = rx_generated[1];
      rx_generated[0] = 0;
      rx_generated[1] = 0;
      for (int i = 0; i < 2; i++) begin
        apb_read(8'(8'h20 + i * 4), seen[i], waits);
        // events near the reset may be lost, but never gained
        if (64'(seen[i]) > start_count[i] + generated[i] || 64'(seen[i]) + 12 < start_count[i] + generated[i]) begin
          report($sformatf("counter %0d moves by %0d for %0d events", i, 64'(seen[i]) - start_count[i], generated[i]));
        end
        model[i] = 64'(seen[i]);
      end
    end
    group_end("receive resets while events stream");

    $display("regs_tb: counter reads during a core reset");
    group_start();
    for (int step = 0; step < 40; step++) begin
      logic [31:0] expected;
      randomize_crossings();
      core_events_on = 1'b1;
      repeat (100) @(posedge core_clk);
      check_counters($sformatf("before core reset %0d", step));
      expected = 32'(model[CUT]);
      fork
        begin
          apb_read(8'h28, value, waits);
        end
        begin
          @(posedge apb_clk);
          #(step * 10.0 + 0.3);
          pulse_reset(core_rst_pin_n, CORE_RESET_MIN + (step % 4) * APB_PERIOD);
        end
      join
      if (value !== expected && value !== 32'd0) begin
        report($sformatf("counter read across a core reset gives %0d, expected %0d or 0", value, expected));
      end
      check_counters($sformatf("after core reset %0d", step));
      settle_config($sformatf("after core reset %0d", step));
    end
    group_end("counter reads during a core reset");

    $display("regs_tb: counter read inside a long core reset");
    group_start();
    core_rst_pin_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    fork
      apb_read(8'h34, value, waits);
      begin
        repeat (20) @(posedge apb_clk);
        if (!psel || !penable) begin
          report("counter read completes inside a core reset");
        end
        core_rst_pin_n = 1'b1;
      end
    join
    if (waits < 20 || value !== 32'd0) begin
      report($sformatf("counter read inside a core reset waits %0d cycles and gives %0d", waits, value));
    end
    settle_config("after a long core reset");
    group_end("counter read inside a long core reset");

    $display("regs_tb: all resets together");
    group_start();
    for (int n = 0; n < 20; n++) begin
      randomize_crossings();
      core_events_on = 1'b1;
      rx_events_on = 1'b1;
      fork
        config_write($urandom_range(5), $urandom);
        begin
          #($urandom_range(400));
          fork
            begin
              #($urandom_range(50));
              apb_reset(APB_RESET_MIN + (n % 2) * APB_PERIOD);
            end
            begin
              #($urandom_range(50));
              pulse_reset(core_rst_pin_n, CORE_RESET_MIN + (n % 2) * APB_PERIOD);
            end
            begin
              #($urandom_range(50));
              pulse_reset(rx_rst_pin_n, RX_RESET_MIN + (n % 2) * RX_PERIOD);
            end
          join
        end
      join
      wait_apb_up();
      rx_events_on = 1'b0;
      repeat (20) @(posedge core_clk);
      rx_generated[0] = 0;
      rx_generated[1] = 0;
      model[FRAMING] = 64'(u_core.counts[FRAMING]);
      model[OVERFLOW] = 64'(u_core.counts[OVERFLOW]);
      check_counters($sformatf("all resets %0d", n));
      settle_config($sformatf("all resets %0d", n));
    end
    group_end("all resets together");

    $display("regs_tb: saturation");
    group_start();
    check_counters("before saturation");
    @(negedge core_clk);
    force u_core.counts = {6{32'hFFFF_FFF0}};
    @(negedge core_clk);
    release u_core.counts;
    foreach (model[i]) model[i] = 64'hFFFF_FFF0;
    core_events_on = 1'b1;
    rx_events_on = 1'b1;
    repeat (600) @(posedge core_clk);
    check_counters("saturated");
    for (int i = 0; i < 6; i++) begin
      if (model[i] != 64'hFFFF_FFFF) begin
        report($sformatf("counter %0d did not reach saturation in the test", i));
      end
    end
    group_end("saturation");

    $display("regs_tb: staged reset values checked %0d times", staged_reset_checks);
    if (staged_reset_checks < 2) begin
      report("staged reset values never checked");
      failed++;
    end
    $display("regs_tb: %0d passed, %0d failed, %0d errors", passed, failed, errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "regs_tb: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
