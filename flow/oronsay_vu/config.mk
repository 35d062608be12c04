ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ROOT_DIR
export TOP_FLOW_DIR := $(ROOT_DIR)/flow/oronsay_vu

# design
export PLATFORM = asap7
export DESIGN_NAME = oronsay_vu
export DESIGN_NICKNAME = oronsay_vu
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(ROOT_DIR)/constraints/oronsay_vu_func.sdc

# macros
# the cube banks and the partition's abstract
BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
VU_FOLD_VIEWS ?= $(ROOT_DIR)/build/oronsay_vu/abstract
export VU_FOLD_LEF := $(VU_FOLD_VIEWS)/vu_fold.lef
export ADDITIONAL_LEFS = $(BANK_LEF) $(VU_FOLD_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB) $(VU_FOLD_VIEWS)/vu_fold_slow.lib
# the routed partition's layout goes into the assembled GDS; the register
# files have none in the kit
VU_FOLD_GDS ?= $(ROOT_DIR)/build/vu_fold/final/6_final.gds
export ADDITIONAL_GDS = $(VU_FOLD_GDS)
export GDS_ALLOW_EMPTY = fake.*

# every stage
# as in the partition
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(VU_FOLD_VIEWS)/vu_fold_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(VU_FOLD_VIEWS)/vu_fold_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT
export OR_SEED = 7

# synthesis
# as in the partition
export SYNTH_HDL_FRONTEND = slang
# every module kept, so that the distribution registers keep their names
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(ROOT_DIR)/flow/common/synth_canonicalize.tcl
export CLOCK_GATE_VIEW = $(ROOT_DIR)/flow/common/vu_clock_gate.v

# floorplan
# channels of at most 12 um; the strip is as tall as the window buses need
# or as the 1.6 : 1 outline asks, whichever is more
export TOP_CHANNEL_UM ?= 12
export TOP_STRIP_UM ?= 64
export DIE_AREA := $(shell python3 $(TOP_FLOW_DIR)/outline.py $(VU_FOLD_LEF) die)
export CORE_AREA := $(shell python3 $(TOP_FLOW_DIR)/outline.py $(VU_FOLD_LEF) core)
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
# nine chains, synchronisers' first stages left out
export SCAN_SCRIPT = $(ROOT_DIR)/scripts/scan_stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_EXCLUDE = *_sync/stage1*

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
# Repair aims 40 % under the slew limit, at placement and after global
# routing: the router put window-bus nets of 150 to 270 um on M2 (46
# ohm/um), and their E1 inputs in the far mouth reached 421 ps against
# 320 ps in the routed oronsay_vu-r7, 1.32 times what the repair had let
# stand; those paths keep over 300 ps of setup slack.
export SLEW_MARGIN = 40

# clock tree
# Clock wires at M5's resistance, and cube-bank clock pins on buffers of
# their own from the register tree, as in the partition. clock_plan.tcl
# builds the trunks and the group roots ahead of the tree builder and
# adds -clk_nets to CTS_ARGS; clock_balance.tcl delays the group roots to
# the partitions' registers (pin arrival plus the stated clock-port
# latency at SS, in the specification's Partition timing section).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export VU_SDC_FILE = $(ROOT_DIR)/constraints/oronsay_vu_func.sdc
# the top's clock gates, swapped ahead of the tree (pre_cts.tcl)
export TOP_CLOCK_GATE ?= ICGx2_ASAP7_75t_SL
export VU_FOLD_LATENCY_SS_PS = 213
export VU_FOLD_LATENCY_FF_PS = 144
# power tolerance of the clock balance's delay pairs (clock_balance.tcl)
export TOP_BALANCE_TOLERANCE_PS = 1.0
# longest net of a trunk run between two repeaters
export TOP_TRUNK_SPAN_UM = 45
# widest leaf of the tree builder, split in parallel above it (leaf_split.tcl)
export TOP_LEAF_SPAN_UM = 45
# the partition's clock buffers, with leaves of at most 30 um
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# A margin of 20 ps, for the 25 ps that extracted hold at FF came out worse
# than the estimate, ran the repair out of buffers (RSZ-0060 at 3,373).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
