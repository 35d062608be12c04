FOLD_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FOLD_ROOT_DIR := $(abspath $(FOLD_FLOW_DIR)/../..)

# design
export PLATFORM = asap7
export DESIGN_NAME = vu_fold
# build folders follow the partition's name
export DESIGN_NICKNAME = vu_fold
# slang elaborates vu_fold's hierarchy out of the project's RTL
export VERILOG_FILES = $(sort $(wildcard $(FOLD_ROOT_DIR)/rtl/*.sv))
# the flow times the functional mode with scan_en left free
export SDC_FILE = $(FOLD_ROOT_DIR)/constraints/vu_fold_func.sdc

# macros
# the kit's register files behind the RAM wrappers, typical view only
FOLD_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(FOLD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FOLD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# register files have no layout in the kit
export GDS_ALLOW_EMPTY = fake.*

# every stage
# the slow corner sets the clock; the fast corner joins at clock tree synthesis
export CORNER = WC
# LVT first, for the flops and clock buffers; SLVT for critical paths only
export ASAP7_USE_VT = LVT RVT SLVT
# fixed seed for the detailed router, so that runs repeat exactly
export OR_SEED = 7

# synthesis
# slang reads the SystemVerilog as the simulators do
export SYNTH_HDL_FRONTEND = slang
# keep the large modules, so that cells carry their block's name; modules
# under 1,000 gate equivalents (tables, adders) join their parent, because
# ABC maps a kept module as if its inputs arrived at the clock edge
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# no adder map: the stock FAx1/HAxp5 chains are too slow for 8x8 products
export ADDER_MAP_FILE =
# one technology mapping only, by the ABC delay script below
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# strip source locations, so that the canonical netlist hashes the same
export SYNTH_REPEATABLE_BUILD = 1
# replaces vu_clock_gate by the ICG cell and keeps synchronisers
export SYNTH_CANONICALIZE_TCL = $(FOLD_ROOT_DIR)/flow/common/synth_canonicalize.tcl
# the clock gate's netlist view, an ICGx1_ASAP7_75t_R with SE on test_enable
export CLOCK_GATE_VIEW = $(FOLD_ROOT_DIR)/flow/common/vu_clock_gate.v

# floorplan
# core from the synthesized area at 54% (cells, scan twins, taps and macros),
# 1.3 times as tall as wide, with a margin of 8 rows for the pins' wiring
export FP_UTILIZATION = 54
export FP_ASPECT_RATIO = 1.3
export FP_MARGIN = 2.16
# Release 1.1's core, which the derivation gave at 53.4 %. The outline is
# frozen, so later RTL keeps it: the register rings' multiplexers would
# otherwise have grown the die to 119.232 x 155.520 um, past the limits'
# die area and past the top's channels.
export FP_CORE_SIZE = 114.048 149.040
# sets DIE_AREA and CORE_AREA from those, and reports the derivation
export PRE_FLOORPLAN_TCL = $(FOLD_FLOW_DIR)/floorplan.tcl
# pins on tracks at the edges that face their partners at the top, then the
# scan swap, both ahead of the floorplan's timing repair
export FOOTPRINT_TCL = $(FOLD_FLOW_DIR)/footprint.tcl
# window inputs in the southern 40 um of the west edge, facing the channel
export FP_WEST_PINS = win_valid win_chirp win_walk win_data cfg_fold
export FP_WEST_SPAN = 40
# outputs in the southern 35 um of the east edge, clear of the spectrum macros
export FP_EAST_PINS = out_score_valid out_score out_spec_valid out_spec
export FP_EAST_SPAN = 35
# clock, reset and scan in the middle of the south edge, towards the strip
export FP_SOUTH_PINS = scan_in rst_n clk scan_en scan_out
# the spectrum buffer in the north-east corner, the FFT delay lines at the
# middle of the north edge
export MACRO_PLACEMENT_TCL = $(FOLD_FLOW_DIR)/macros.tcl
export FP_MACROS_EAST = fakeregfile_128x64
export FP_MACROS_NORTH = fakeregfile_64x64 fakeregfile_32x46
# rows stop 2.16 um short of a macro's sides (room for the M4 pin escapes)
# and 1.08 um short of its ends
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
# rails, M5 and M6 straps, and M7 straps as the supply pins that the top meets
export PDN_TCL = $(FOLD_FLOW_DIR)/pdn.tcl
# signals on M2 to M6; M7 holds the supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
# the project's swap and stitch procedures, shared with the top
export SCAN_SCRIPT = $(FOLD_ROOT_DIR)/scripts/scan_stitch.tcl
# eight chains, on scan_in[7:0] and scan_out[7:0]
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
# no synchroniser in this block, so every flop with a scan twin is swapped
export SCAN_EXCLUDE =

# placement
# timing-driven, since the slow corner decides the clock
export GPL_TIMING_DRIVEN = 1
# routability-driven, to spread cells where M2 and M3 fill up
export GPL_ROUTABILITY_DRIVEN = 1
# the platform's density, above the 52% that cells take outside the macros
export PLACE_DENSITY = 0.60
# chains are stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FOLD_FLOW_DIR)/post_global_place.tcl

# clock tree
# Both corners from the tree on: the slow one for setup, the fast one for
# hold. make passes CORNERS for these stages only, so that synthesis and
# placement stay on the slow corner alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# clock wires at M5's resistance; register files' clock pins off the macro
# tree and onto the register tree's nearest leaf
export PRE_CTS_TCL = $(FOLD_ROOT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(FOLD_ROOT_DIR)/flow/common/post_cts.tcl
# the tree step's own repair is skipped: post_cts.tcl repairs after the SDC
# has been read again with the tree counted as built
export SKIP_CTS_REPAIR_TIMING = 1
export VU_SDC_FILE = $(FOLD_ROOT_DIR)/constraints/vu_fold_func.sdc
# SLVT clock buffers up to BUFx16f. On vu_fold-r5's placement, straight
# after the tree (placement parasitics, SS): the platform's LVT BUFx4 to
# BUFx12 gave a mean register arrival of 335.5 ps and 45.0 ps of skew, the
# same sizes in SLVT 296.9 and 35.9 ps, and SLVT up to BUFx16f 284.5 and
# 22.6 ps with half the tree's buffers (693 against 1,366), because the
# large leaves need fewer delay buffers to balance the clock gates' branches.
# Leaves of up to 40 sinks within 60 um (the tool's default is 20 sinks):
# on the placement with the FFT's register rings, the tree fell from 456 to
# 283 buffers, and the clock network's power at TT from 11.1 to 8.0 mW
# under a uniform activity of 0.1, for 130 more hold buffers and a mean
# register arrival 1.2 ps later at SS.
# CTS_ARGS replaces the flow's own arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# hold margin for the 4 to 6 ps that flat timing reads worse than the block
# alone (ps, the library's unit)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0


