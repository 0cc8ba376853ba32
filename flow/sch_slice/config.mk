# sch_slice, hardened slice of Lucuma-SCH (ASAP7)

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
SLICE_RTL ?= $(PROJECT_ROOT)/rtl

export PLATFORM = asap7
export DESIGN_NAME = sch_slice
export DESIGN_NICKNAME = sch_slice

# libraries
# LVT is the base Vt (flops, clock buffers, ties, fill) and SLVT speeds up critical paths.
# RVT is loaded only for the clock gate that the RTL instantiates and for the port driver
# named in the SDC; its cells are in DONT_USE_CELLS (see the Makefile).
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# The SRAMs have a typical view only, so both corners read it (derated in the SDC).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
include $(SLICE_FLOW)/rtl.mk
export VERILOG_FILES = $(filter %.v,$(SLICE_RTL_FILES))
export VERILOG_INCLUDE_DIRS = $(SLICE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sch_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# sch_sweep is the target of the credit-cap ECO, so it stays one module to the end.
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = sch_sweep
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) is slow at this clock; yosys's own abc pass is
# skipped because the flow maps with its own script afterwards.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# Outline from the first synthesis (make slice-outline): 5,384 um2 of cells, flops counted
# as their scan twins and synthesis buffers left out, and 1,196 um2 of SRAM fill 52 % of the
# core at an aspect of 120 x 70.
export DIE_AREA ?= 0 0 149.418 88.020
export CORE_AREA ?= 1.080 1.080 148.338 86.940

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_replace.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOW)/eco_reserve.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pin_exclusions.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/scan_enable.tcl
# Repair keeps a fifth of the slew and capacitance limits in hand: routed wires come out longer
# than the placement estimates, and a 91-load net in sch_sweep missed the slew limit by 15 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Settings from the clock tree on are in a file for each stage, which only the stages from
# there on hash, so that a change to one restarts the flow at that stage.
include $(SLICE_FLOW)/cts.mk $(SLICE_FLOW)/route.mk $(SLICE_FLOW)/final.mk
