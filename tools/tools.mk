# Tool bindings

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

include tools/synth.mk
include tools/sim.mk
include tools/range.mk
include tools/layout.mk
include tools/equiv.mk
include tools/unit.mk
include tools/own.mk
