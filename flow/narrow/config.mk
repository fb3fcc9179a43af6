# Quanah-IRC narrow derivative layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = quanah_irc
export DESIGN_NICKNAME = quanah_irc
export PLATFORM = sky130hd
export NUM_CORES = 4

# Constraints
# The functional constraints build the trees. The clock tree hook then reads
# both modes' constraints, which later stages keep, so that repair covers
# shift mode too.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Libraries
# The macro has a typical view only, so both corners read it.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MACRO_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(WORK_HOME)/views/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(WORK_HOME)/views/$(MACRO_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(MACRO_NAME).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# Die, core, macro places, blockages, pin windows and fences come from flow/narrow/floorplan.py.
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/$(FLOW_VARIANT)/floorplan.tcl
-include $(WORK_HOME)/plan/$(FLOW_VARIANT)/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Lower densities spread the core registers, and at 0.60 the core tree ended
# 4.73 ns deep at ss against the limit of 4.5 (runs c11 to c21)
export PLACE_DENSITY = 0.64
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# Timing repair runs in the hook, once the constraints are read with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_branches.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The tree builder takes clock buffers alone unless told otherwise, and each
# is two inverter stages; with clock inverters too the core tree is about
# 0.8 ns shorter at ss, which the insertion limit of 4.5 ns needs.
# A tighter skew bound deepens the tree (0.3 added 0.32 ns of insertion for 0.04
# ns less skew in run c3); at 0.5 the routed tree spread 0.42 ns at ss.
export CTS_ARGS = -max_skew 0.5 -buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 \
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkbuf_16 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
export HOLD_SLACK_MARGIN = 0.15

# Routing
# Signals stay on met1 to met4, because met5 belongs to the grid.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
# The stock 30 rounds of rip-up and reroute are fewer than the router's own
# default of 50. Run N2 ended 4 tracks over with them, and run N4 with 100
# rounds ended at the same 4, so the rounds are not what limits the overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
# Timing is repaired after the tree and again by the post-route ECO on the
# extracted layout. The repair on global-route estimates in between put about
# 2,700 buffers into the gaps between macros and overflowed them.
export SKIP_INCREMENTAL_REPAIR = 1

# Finishing
export USE_FILL = 1
