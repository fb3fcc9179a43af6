# Quanah-IRC narrow derivative: the specification's limits for the level quanah_irc_narrow

kind = "block"
kit = "sky130hd"

# planned size 90,000 cells; the ceiling is twice that
cells = 180000

# corners: ss 1.60 V 100 C for setup, ff for hold, tt for power
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# static IR drop per rail
[limits]
ir_drop_pct = 3.0

# signals on met1 to met4, power on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# assumed power of each history macro
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# crossings and asynchronous inputs
[timing]
max_delay_ns = 10.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# clock, shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# receive lanes: valid 2.2 ns either side of each rx_clk edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_sweep"]
modes = ["func"]
input_ns = [2.2, 4.05]
against = "pin"
both_edges = true
driver = "sky130_fd_sc_hd__buf_4"

# compressor stream on core_clk
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# APB on apb_clk
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# every other port, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# every port, shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput: output samples per core cycle while a backlog drains
[[goal]]
figure = "bench_stream_samples_per_cycle"
min = 1.0

# lag from sample r of sweep n+2 entering the core to sample r of sweep n leaving
[[goal]]
figure = "bench_lag_cycles"
max = 64

# worst injected pulse's residue over local clutter before compression
[[goal]]
figure = "bench_residue_db"
max = 3.0

# outline that the derivative's floorplan derives for 58% utilization: 2376.36 x 2611.20 um
[[goal]]
figure = "die_area_um2"
max = 6205200

# the second chip's slot is at most 2,400 um wide
[[goal]]
figure = "die_width_um"
max = 2400

# a rectangle no more than 2:1 either way
[[goal]]
figure = "die_height_per_width"
value = "die_height_um / die_width_um"
max = 2.0

[[goal]]
figure = "die_width_per_height"
value = "die_width_um / die_height_um"
max = 2.0
