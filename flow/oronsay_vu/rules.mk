TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD := $(TOP_ROOT)/build/oronsay_vu
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_RESULTS := $(TOP_BUILD)/results/asap7/oronsay_vu/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/oronsay_vu/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/oronsay_vu/base
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# the partition's newest database, and whether its clock tree is built
TOP_FOLD_ODB ?= $(TOP_ROOT)/build/vu_fold/place/3_place.odb
TOP_FOLD_PROPAGATED ?= 0
TOP_FOLD_SDC = $(TOP_ROOT)/constraints/vu_fold_func.sdc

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

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(or $(NUM_CORES),4) \
  VU_FOLD_VIEWS=$(TOP_ABSTRACT) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)"

.PHONY: oronsay_vu oronsay_vu-abstract oronsay_vu-synth oronsay_vu-floorplan \
  oronsay_vu-place oronsay_vu-timing oronsay_vu-picture oronsay_vu-bumps oronsay_vu-drop

oronsay_vu: oronsay_vu-timing oronsay_vu-picture oronsay_vu-drop

# partition views, one corner a session
TOP_VIEWS = $(TOP_ABSTRACT)/vu_fold.lef $(TOP_ABSTRACT)/vu_fold_slow.lib \
  $(TOP_ABSTRACT)/vu_fold_fast.lib $(TOP_ABSTRACT)/vu_fold_typical.lib

oronsay_vu-abstract: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP_FOLD_ODB) $(TOP_FOLD_SDC) $(TOP_FLOW)/abstract.tcl
	mkdir -p $(TOP_ABSTRACT) $(TOP_LOGS)
	for corner in slow:SS fast:FF typical:TT; do \
	  ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_ODB=$(TOP_FOLD_ODB) ABSTRACT_SDC=$(TOP_FOLD_SDC) \
	  ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_PROPAGATED=$(TOP_FOLD_PROPAGATED) \
	  ABSTRACT_LEFS="$(TOP_LEFS)" ABSTRACT_LIBS="$(call top_libs,$${corner##*:})" \
	  openroad -no_init -threads 4 -exit $(TOP_FLOW)/abstract.tcl \
	    > $(TOP_LOGS)/0_abstract_$${corner%%:*}.log 2>&1 || exit 1; \
	done

# stock stages up to global placement
oronsay_vu-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_synth.odb: $(TOP_VIEWS) $(TOP_FLOW)/config.mk $(TOP_VERILOG_FILES) \
  $(TOP_ROOT)/constraints/oronsay_vu_func.sdc $(TOP_ROOT)/flow/common/synth_canonicalize.tcl
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' synth

oronsay_vu-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' floorplan

oronsay_vu-place: $(TOP_RESULTS)/3_3_place_gp.odb

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/floorplan.tcl \
  $(TOP_FLOW)/post_floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_global_place.tcl \
  $(TOP_FLOW)/outline.py $(TOP_ROOT)/scripts/scan_stitch.tcl
	$(TOP_ORFS) clean_floorplan clean_place
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' $@

# slow corner with derates, both modes
oronsay_vu-timing: $(TOP_REPORTS)/timing_slow.rpt

$(TOP_REPORTS)/timing_slow.rpt: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_VIEWS) $(TOP_FLOW)/timing.tcl \
  $(TOP_ROOT)/constraints/oronsay_vu_func.sdc $(TOP_ROOT)/constraints/oronsay_vu_shift.sdc
	rm -f $@.part
	for mode in func shift; do \
	  TIMING_MODE=$$mode TIMING_ODB=$< TIMING_ROOT=$(TOP_ROOT) \
	  TIMING_LIBS="$(call top_libs,SS) $(TOP_ABSTRACT)/vu_fold_slow.lib" \
	  openroad -no_init -threads 4 -exit $(TOP_FLOW)/timing.tcl >> $@.part 2>&1 || exit 1; \
	done
	mv $@.part $@

oronsay_vu-picture: $(TOP_BUILD)/placement.png

$(TOP_BUILD)/placement.png: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW)/picture.tcl
	PICTURE_ODB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/3_picture.log 2>&1

# bump map: VDD and VSS feed points on M9, a 34.56 um pitch a rail and
# 25.92 um over the cube banks
BUMP_PITCH ?= 34.56
BUMP_PITCH_BANKS ?= 25.92

oronsay_vu-bumps: $(TOP_BUILD)/power_sources.toml

$(TOP_BUILD)/power_sources.toml: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW)/bumps.tcl
	BUMPS_ODB=$< BUMPS_DIR=$(TOP_BUILD) BUMP_PITCH=$(BUMP_PITCH) BUMP_PITCH_BANKS=$(BUMP_PITCH_BANKS) \
	openroad -no_init -exit $(TOP_FLOW)/bumps.tcl > $(TOP_LOGS)/bumps.log 2>&1

# static drop at the typical corner, fed at the bumps
oronsay_vu-drop: $(TOP_REPORTS)/drop.rpt

$(TOP_REPORTS)/drop.rpt: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_VIEWS) $(TOP_BUILD)/power_sources.toml \
  $(TOP_FLOW)/drop.tcl
	DROP_ODB=$< DROP_ROOT=$(TOP_ROOT) DROP_SOURCES=$(TOP_BUILD) \
	DROP_LIBS="$(call top_libs,TT) $(TOP_ABSTRACT)/vu_fold_typical.lib" \
	openroad -no_init -threads 4 -exit $(TOP_FLOW)/drop.tcl > $@.log 2>&1
	grep -A9 "IR report" $@.log > $@
