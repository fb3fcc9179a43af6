# Quanah-IRC sign-off, layout narrow: release 2.1, the ECO on release 2.0

include = "signoff/quanah_irc_narrow.limits.toml"
name = "quanah_irc_narrow"
# release 2.1's copy of the RTL and testbench, which make patched-sources writes
design = "patches/design.json"

[files]
synth = "build/patched/syn/quanah_irc.v"
def = "build/flow/results/sky130hd/quanah_irc/narrow_eco2/6_final.def"
gds = "build/flow/results/sky130hd/quanah_irc/narrow_eco2/6_final.gds"

# What the ECO keeps of release 2.0's final layout
[frozen]
start = "build/flow/results/sky130hd/quanah_irc/narrow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers", "logic", "netlist"]
# The six new cells, the two receive registers and the two port drivers whose inputs the new gates
# take over, and the four outputs and register inputs whose logic changes. The fill of six rows
# around the new cells is placed again.
except = [
  "u_rx.rise_live$_DFF_PN0_", "eco2_rise_live_tie", "eco2_marker_live", "eco2_framing_live",
  "eco2_apb_pready_live", "eco2_apb_pslverr_live", "u_rx.sample_marker$_DFF_PN0_",
  "u_rx.framing_error$_DFF_PN0_", "rebuffer16409", "rebuffer6513", "u_rx.sample_marker",
  "u_rx.framing_error", "apb_pready", "apb_pslverr", "FILLER_479_*", "FILLER_481_*",
  "FILLER_482_*", "FILLER_542_*", "FILLER_770_*", "FILLER_938_*",
]
reason = "Release 2.1 adds the receive flag, its tie cell and four gates on two receive register inputs and two APB outputs, and nothing else."

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 13 nets lose or gain a pin, and the router moves the wires of five neighbours
[[goal]]
figure = "nets_rerouted"
max = 18

# Outline that the derivative's floorplan derives: 58% utilization over the placeable area in
# four rows of three macros gives 2376.36 x 2611.20 um
[[goal]]
figure = "die_area_um2"
max = 6205200

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# History macro
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
# the layout's copy, whose input pins carry a gate area so that antenna repair protects them
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The macro's Liberty limits its address and mask pins to 0.04 ns of slew, beyond the reach of any cell of the library. They are held to the 0.75 ns that both SDCs set on the whole design."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched by location, so the synthesized netlist leaves scan_in unread and scan_out tied low."

# Cells that the layout adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches join chain segments of different clock trees, so that a segment's last register holds for half a cycle."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words at byte addresses that are multiples of four, so the two low address bits are not decoded."

# Resets and static inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Each reset asserts at once and is released through a two-flop synchronizer in its own domain."

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held low in functional operation and changes only between shift and capture, while the functional clocks are stopped."

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
stages = 4
reason = "The FIFO pointers are Gray coded, so one bit changes at a time, and each passes a four-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.snap_req", "u_core_regs.cfg_ack", "u_core_regs.cfg_need", "u_core_regs.snap_ack"]
stages = 4
reason = "Request and acknowledge toggles of the configuration transfer and the counter snapshot."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.framing_count", "u_rx.overflow_count"]
stages = 4
reason = "Receive event counts kept in two-bit Gray code."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage", "u_rx_reset.stage", "u_apb_reset.stage"]
reason = "Each domain's released reset level, which its peers synchronize to learn that the other side is out of reset."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.words"]
reason = "A FIFO word is read only after the write pointer that covers it has passed its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.src_enable", "u_regs.src_range_cells", "u_regs.src_coh_thr", "u_regs.src_pow_thr", "u_regs.src_res_thr", "u_regs.src_mask_radius"]
reason = "The register port holds the configuration from its request toggle until the acknowledge, and the core captures it after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_counts"]
reason = "The core holds the counter snapshot from its acknowledge toggle until the next request, and the register port reads it after the synchronized acknowledge."

# Power
[power]
workload = "test=workload"
