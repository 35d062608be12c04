TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD := $(TOP_ROOT)/build/oronsay_vu
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_RESULTS := $(TOP_BUILD)/results/asap7/oronsay_vu/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/oronsay_vu/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/oronsay_vu/base
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_CONFIG := flow/oronsay_vu/config.mk
TOP_STAGE := $(PYTHON) $(TOP_ROOT)/flow/common/stage.py

# The partition's views come from its routed database and parasitics. CI,
# which stops at placement, takes them from the placed partition instead
# (TOP_FOLD_STAGE=place), and a trial of the top's clock tree
# from the partition's (TOP_FOLD_STAGE=cts).
TOP_FOLD_STAGE ?= final
ifeq ($(TOP_FOLD_STAGE),place)
TOP_FOLD_ODB := $(TOP_ROOT)/build/vu_fold/place/3_place.odb
TOP_FOLD_SPEF :=
TOP_FOLD_PROPAGATED := 0
else ifeq ($(TOP_FOLD_STAGE),cts)
TOP_FOLD_ODB := $(TOP_ROOT)/build/vu_fold/cts/4_cts.odb
TOP_FOLD_SPEF :=
TOP_FOLD_PROPAGATED := 1
else
# the routed partition after its threshold-voltage ECO, whose wires are the
# final database's, so the final SPEF serves it
TOP_FOLD_ODB := $(TOP_ROOT)/build/vu_fold/eco/6_eco.odb
TOP_FOLD_SPEF := $(TOP_ROOT)/build/vu_fold/final/6_final.spef
TOP_FOLD_PROPAGATED := 1
endif
TOP_FOLD_SDC = $(TOP_ROOT)/constraints/vu_fold_func.sdc
# the routed partition's layout for the assembled GDS
VU_FOLD_GDS ?= $(TOP_ROOT)/build/vu_fold/eco/6_eco.gds
export VU_FOLD_GDS

# the kit's views in the partition's flavours
TOP_VTS = LVT RVT SLVT
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(TOP_PLATFORM)/lef/$(macro).lef)
top_libs = $(foreach vt,$(TOP_VTS), \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(TOP_PLATFORM)/lib/NLDM/$(macro).lib)

# top's own sources; vu_fold is a macro, known by its Liberty view
TOP_VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
  oronsay_vu.sv vu_reset_ctrl.sv vu_reset_sync.sv vu_sync.sv \
  vu_config_ring.sv vu_config_core.sv vu_input_skid.sv vu_cube_writer.sv \
  vu_cube_reader.sv vu_window_dist.sv vu_output_capture.sv vu_output_select.sv \
  vu_clock_gate.sv vu_ram_128x64.sv)

# The platform sets DONT_USE_CELLS, so the lists go on the command line.
# DFFHQx4 has no scan twin; scan flops come from the scan swap.
TOP_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
# pinned, so that placement repeats exactly
TOP_CORES := 6

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
  VU_FOLD_VIEWS=$(TOP_ABSTRACT) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)"
TOP_GROUPS = design,macros,every stage

.PHONY: oronsay_vu oronsay_vu-abstract oronsay_vu-synth oronsay_vu-floorplan \
  oronsay_vu-place oronsay_vu-cts oronsay_vu-route oronsay_vu-final \
  oronsay_vu-timing oronsay_vu-picture oronsay_vu-bumps oronsay_vu-drop

oronsay_vu: oronsay_vu-eco oronsay_vu-picture oronsay_vu-drop

# partition views, one corner a session
TOP_VIEWS = $(TOP_ABSTRACT)/vu_fold.lef $(TOP_ABSTRACT)/vu_fold_slow.lib \
  $(TOP_ABSTRACT)/vu_fold_fast.lib $(TOP_ABSTRACT)/vu_fold_typical.lib

oronsay_vu-abstract:
	$(TOP_STAGE) oronsay_vu-abstract $(TOP_ABSTRACT)/stamp \
	  --input $(TOP_FOLD_ODB) $(TOP_FOLD_SPEF) $(TOP_FOLD_SDC) $(TOP_FLOW)/abstract.tcl \
	  --key "$(TOP_FOLD_PROPAGATED)" \
	  --output $(TOP_VIEWS) \
	  -- $(MAKE) --no-print-directory oronsay_vu-abstract-run

.PHONY: oronsay_vu-abstract-run
oronsay_vu-abstract-run:
	mkdir -p $(TOP_ABSTRACT) $(TOP_LOGS)
	for corner in slow:SS fast:FF typical:TT; do \
	  ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_ODB=$(TOP_FOLD_ODB) ABSTRACT_SDC=$(TOP_FOLD_SDC) \
	  ABSTRACT_SPEF="$(TOP_FOLD_SPEF)" \
	  ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_PROPAGATED=$(TOP_FOLD_PROPAGATED) \
	  ABSTRACT_LEFS="$(TOP_LEFS)" ABSTRACT_LIBS="$(call top_libs,$${corner##*:})" \
	  openroad -no_init -threads 4 -exit $(TOP_FLOW)/abstract.tcl \
	    > $(TOP_LOGS)/0_abstract_$${corner%%:*}.log 2>&1 || exit 1; \
	done

# synthesis against the partition's slow view
oronsay_vu-synth: oronsay_vu-abstract
	$(TOP_STAGE) oronsay_vu-synth $(TOP_BUILD)/stamps/synth \
	  --input $(TOP_ABSTRACT)/vu_fold.lef $(TOP_ABSTRACT)/vu_fold_slow.lib $(TOP_VERILOG_FILES) \
	    $(TOP_ROOT)/constraints/oronsay_vu_func.sdc $(TOP_ROOT)/flow/common/synth_canonicalize.tcl \
	    $(TOP_ROOT)/flow/common/vu_clock_gate.v \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),synthesis" --key "$(TOP_DONT_USE_SYNTH)" \
	  --output $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
	  -- $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth

oronsay_vu-floorplan: oronsay_vu-synth
	$(TOP_STAGE) oronsay_vu-floorplan $(TOP_BUILD)/stamps/floorplan \
	  --input $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/post_floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/outline.py \
	    $(TOP_ROOT)/scripts/scan_stitch.tcl \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),floorplan,scan" --key "$(TOP_DONT_USE_LAYOUT)" \
	  --output $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  -- $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-floorplan

# global placement alone is what CI judges early; the rest of placement
# follows in oronsay_vu-place
oronsay_vu-global-place: oronsay_vu-floorplan
	$(TOP_STAGE) oronsay_vu-global-place $(TOP_BUILD)/stamps/global_place \
	  --input $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	    $(TOP_FLOW)/post_global_place.tcl $(TOP_ROOT)/scripts/scan_stitch.tcl \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),scan,placement" --key "$(TOP_DONT_USE_LAYOUT)" "$(TOP_CORES)" \
	  --output $(TOP_RESULTS)/3_3_place_gp.odb \
	  -- $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

oronsay_vu-place: oronsay_vu-global-place
	$(TOP_STAGE) oronsay_vu-place $(TOP_BUILD)/stamps/place \
	  --input $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_ROOT)/flow/common/connect_supplies.tcl \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),placement" --key "$(TOP_DONT_USE_LAYOUT)" "$(TOP_CORES)" \
	  --output $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  -- $(MAKE) --no-print-directory oronsay_vu-place-run

.PHONY: oronsay_vu-global-place oronsay_vu-place-run
oronsay_vu-place-run:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	CONNECT_DB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit $(TOP_ROOT)/flow/common/connect_supplies.tcl \
	  > $(TOP_LOGS)/3_connect_supplies.log 2>&1

# clock tree balanced to the partitions' stated latency
oronsay_vu-cts: oronsay_vu-place
	$(TOP_STAGE) oronsay_vu-cts $(TOP_BUILD)/stamps/cts \
	  --input $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_ABSTRACT)/vu_fold_fast.lib \
	    $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/clock_plan.tcl \
	    $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/leaf_split.tcl \
	    $(TOP_ROOT)/flow/common/pre_cts.tcl $(TOP_ROOT)/flow/common/post_cts.tcl \
	    $(TOP_ROOT)/constraints/oronsay_vu_func.sdc \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),clock tree" --key "$(TOP_DONT_USE_LAYOUT)" "$(TOP_CORES)" \
	  --output $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-cts

oronsay_vu-route: oronsay_vu-cts
	$(TOP_STAGE) oronsay_vu-route $(TOP_BUILD)/stamps/route \
	  --input $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),clock tree" --key "$(TOP_DONT_USE_LAYOUT)" "$(TOP_CORES)" \
	  --output $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  -- $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-route

# final database, parasitics and the GDS with the routed partition merged in
oronsay_vu-final: oronsay_vu-route
	$(TOP_STAGE) oronsay_vu-final $(TOP_BUILD)/stamps/final \
	  --input $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(VU_FOLD_GDS) \
	    $(TOP_FLOW)/pre_final_report.tcl \
	  --config "$(TOP_CONFIG):$(TOP_GROUPS),clock tree,final report" --key "$(TOP_DONT_USE_LAYOUT)" "$(TOP_CORES)" \
	  --output $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  -- $(MAKE) --no-print-directory oronsay_vu-final-run

.PHONY: oronsay_vu-final-run
oronsay_vu-final-run:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-finish
	rm -f $(TOP_RESULTS)/6_final.gds
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-gds

# threshold-voltage swaps on the routed top for the last hold and setup
# misses, and its GDS again from the DEF; the final stage's DEF and GDS are
# put back afterwards, so that its stamp still holds
TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_SETUP_MARGIN ?= 0
# the partition clock pins that the trunk trim brings together, and the
# least narrowing of their spread that a swap must give
TOP_TRIM_PINS = u_fold0/clk u_fold1/clk u_fold2/clk u_fold3/clk
TOP_TRIM_STEP_PS ?= 0.5
# the partitions whose E2 registers follow their pins (e2_follow.tcl), from
# the stated clock-port latency that the balance aims at
TOP_FOLLOW_PARTITIONS = u_fold0 u_fold1 u_fold2 u_fold3
# the room on each side of the partition's mean, 2 ps inside the 20 ps of
# the E2 statement and the 14 ps from E2's clock to the window inputs at FF
TOP_FOLLOW_LATE_PS ?= 18
TOP_FOLLOW_EARLY_PS ?= 12
TOP_LATENCY_SS := $(shell sed -n 's/^export VU_FOLD_LATENCY_SS_PS = //p' $(TOP_FLOW)/config.mk)
TOP_LATENCY_FF := $(shell sed -n 's/^export VU_FOLD_LATENCY_FF_PS = //p' $(TOP_FLOW)/config.mk)
# the slew above which the slew pass swaps a net's driver to SLVT, 30 ps
# under the kit's 320 ps at SS for the flow's extraction against sign-off's
TOP_ECO_SLEW ?= 290
.PHONY: oronsay_vu-eco oronsay_vu-eco-run
oronsay_vu-eco: oronsay_vu-final
	$(TOP_STAGE) oronsay_vu-eco $(TOP_BUILD)/stamps/eco \
	  --input $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS) \
	    $(TOP_ROOT)/constraints/oronsay_vu_func.sdc $(TOP_FLOW)/eco.tcl \
	    $(TOP_ROOT)/flow/common/vt_eco.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/e2_follow.tcl \
	    $(TOP_FLOW)/slew_eco.tcl \
	  --key "$(TOP_ECO_HOLD_MARGIN)" "$(TOP_ECO_SETUP_MARGIN)" "$(TOP_TRIM_PINS)" "$(TOP_TRIM_STEP_PS)" \
	    "$(TOP_ECO_SLEW)" "$(TOP_FOLLOW_PARTITIONS)" "$(TOP_LATENCY_SS)" "$(TOP_LATENCY_FF)" \
	    "$(TOP_FOLLOW_LATE_PS)" "$(TOP_FOLLOW_EARLY_PS)" \
	  --output $(TOP_ECO)/6_eco.odb $(TOP_ECO)/6_eco.gds $(TOP_ECO)/6_eco.v \
	  -- $(MAKE) --no-print-directory oronsay_vu-eco-run

oronsay_vu-eco-run:
	mkdir -p $(TOP_ECO)
	ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_VIEWS=$(TOP_ABSTRACT) \
	  ECO_SDC=$(TOP_ROOT)/constraints/oronsay_vu_func.sdc ECO_OUT=$(TOP_ECO) \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_COMMON=$(TOP_ROOT)/flow/common/vt_eco.tcl ECO_TRIM=$(TOP_FLOW)/clock_trim.tcl \
	  TRIM_PINS="$(TOP_TRIM_PINS)" TRIM_STEP_PS=$(TOP_TRIM_STEP_PS) \
	  ECO_FOLLOW=$(TOP_FLOW)/e2_follow.tcl FOLLOW_PARTITIONS="$(TOP_FOLLOW_PARTITIONS)" \
	  FOLLOW_LATENCY_SS_PS=$(TOP_LATENCY_SS) FOLLOW_LATENCY_FF_PS=$(TOP_LATENCY_FF) \
	  FOLLOW_LATE_PS=$(TOP_FOLLOW_LATE_PS) FOLLOW_EARLY_PS=$(TOP_FOLLOW_EARLY_PS) \
	  ECO_SLEW=$(TOP_FLOW)/slew_eco.tcl ECO_SLEW_PS=$(TOP_ECO_SLEW) \
	  openroad -no_init -threads $(TOP_CORES) -exit $(TOP_FLOW)/eco.tcl > $(TOP_ECO)/eco.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/eco.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO)/6_final_route.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_ECO)/6_final_route.gds
	cp $(TOP_ECO)/6_eco.def $(TOP_RESULTS)/6_final.def
	rm -f $(TOP_RESULTS)/6_final.gds
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-gds
	mv $(TOP_RESULTS)/6_final.gds $(TOP_ECO)/6_eco.gds
	cp $(TOP_ECO)/6_final_route.def $(TOP_RESULTS)/6_final.def
	cp $(TOP_ECO)/6_final_route.gds $(TOP_RESULTS)/6_final.gds

# the newest database that the reports below read
TOP_REPORT_ODB ?= $(TOP_ECO)/6_eco.odb

# slow corner with derates, both modes
oronsay_vu-timing:
	$(TOP_STAGE) oronsay_vu-timing $(TOP_BUILD)/stamps/timing \
	  --input $(TOP_REPORT_ODB) $(TOP_VIEWS) $(TOP_FLOW)/timing.tcl \
	    $(TOP_ROOT)/constraints/oronsay_vu_func.sdc $(TOP_ROOT)/constraints/oronsay_vu_shift.sdc \
	  --output $(TOP_REPORTS)/timing_slow.rpt \
	  -- $(MAKE) --no-print-directory oronsay_vu-timing-run

.PHONY: oronsay_vu-timing-run
oronsay_vu-timing-run:
	rm -f $(TOP_REPORTS)/timing_slow.rpt.part
	for mode in func shift; do \
	  TIMING_MODE=$$mode TIMING_ODB=$(TOP_REPORT_ODB) TIMING_ROOT=$(TOP_ROOT) \
	  TIMING_LIBS="$(call top_libs,SS) $(TOP_ABSTRACT)/vu_fold_slow.lib" \
	  openroad -no_init -threads 4 -exit $(TOP_FLOW)/timing.tcl >> $(TOP_REPORTS)/timing_slow.rpt.part 2>&1 || exit 1; \
	done
	mv $(TOP_REPORTS)/timing_slow.rpt.part $(TOP_REPORTS)/timing_slow.rpt

oronsay_vu-picture:
	$(TOP_STAGE) oronsay_vu-picture $(TOP_BUILD)/stamps/picture \
	  --input $(TOP_REPORT_ODB) $(TOP_FLOW)/picture.tcl \
	  --output $(TOP_BUILD)/layout.png \
	  -- $(MAKE) --no-print-directory oronsay_vu-picture-run

.PHONY: oronsay_vu-picture-run
oronsay_vu-picture-run:
	PICTURE_ODB=$(TOP_REPORT_ODB) PICTURE_PNG=$(TOP_BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

# bump map: VDD and VSS feed points on M9, a 34.56 um pitch a rail and
# 25.92 um over the cube banks
BUMP_PITCH ?= 34.56
BUMP_PITCH_BANKS ?= 25.92

oronsay_vu-bumps:
	$(TOP_STAGE) oronsay_vu-bumps $(TOP_BUILD)/stamps/bumps \
	  --input $(TOP_REPORT_ODB) $(TOP_FLOW)/bumps.tcl --key "$(BUMP_PITCH)" "$(BUMP_PITCH_BANKS)" \
	  --output $(TOP_BUILD)/power_sources.toml \
	  -- $(MAKE) --no-print-directory oronsay_vu-bumps-run

# sign-off reads the committed copy, which must equal what the flow writes
.PHONY: oronsay_vu-bumps-run
oronsay_vu-bumps-run:
	BUMPS_ODB=$(TOP_REPORT_ODB) BUMPS_DIR=$(TOP_BUILD) BUMP_PITCH=$(BUMP_PITCH) \
	  BUMP_PITCH_BANKS=$(BUMP_PITCH_BANKS) openroad -no_init -exit $(TOP_FLOW)/bumps.tcl
	cmp $(TOP_BUILD)/power_sources.toml $(TOP_ROOT)/signoff/oronsay_vu.power.toml

# static drop at the typical corner, fed at the bumps
oronsay_vu-drop: oronsay_vu-bumps
	$(TOP_STAGE) oronsay_vu-drop $(TOP_BUILD)/stamps/drop \
	  --input $(TOP_REPORT_ODB) $(TOP_VIEWS) $(TOP_BUILD)/power_sources.toml $(TOP_FLOW)/drop.tcl \
	  --output $(TOP_REPORTS)/drop.rpt \
	  -- $(MAKE) --no-print-directory oronsay_vu-drop-run

.PHONY: oronsay_vu-drop-run
oronsay_vu-drop-run:
	DROP_ODB=$(TOP_REPORT_ODB) DROP_ROOT=$(TOP_ROOT) DROP_SOURCES=$(TOP_BUILD) \
	DROP_LIBS="$(call top_libs,TT) $(TOP_ABSTRACT)/vu_fold_typical.lib" \
	openroad -no_init -threads 4 -exit $(TOP_FLOW)/drop.tcl > $(TOP_REPORTS)/drop.rpt.log 2>&1
	grep -A9 "IR report" $(TOP_REPORTS)/drop.rpt.log > $(TOP_REPORTS)/drop.rpt
