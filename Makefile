NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

BUILD_DIR := build
STAGE := $(PYTHON) flow/common/stage.py

# The platform sets DONT_USE_CELLS itself, so the lists go on make's command
# line. DFFHQx4 has no scan twin; scan flops and clock gates come from the
# flow, and after the scan swap the resizer may size scan flops. ABC's
# buffers are removed ahead of global placement, so they take no SLVT.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_SL
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all ci
all: ci
ci: ci-function ci-flow ci-early

# model tables and test cases, regenerated only by hand: the cases are
# committed, and the expected words assume MODEL_TAPS
MODEL_TAPS ?= 2
.PHONY: model model-check
model: model-check
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py --taps $(MODEL_TAPS)
	du -sb tests/cases | awk '{ print "tests/cases", $$1, "bytes"; if ($$1 > 25000000) exit 1 }'

# every injected fault must make the model's checks fail
model-check:
	for taps in 2 3 4; do $(PYTHON) model/test_model.py --taps $$taps || exit 1; done
	for fault in rotation alternation exponent twiddle; do \
	  if $(PYTHON) model/test_model.py --break $$fault > /dev/null; then \
	    echo "model checks pass with fault $$fault"; exit 1; \
	  fi; \
	done

# the whole sign-off of both levels, from RTL: the partition is built and
# measured, then signed off while the top is built on its views; then the
# top's sign-off and every own check. Each part runs even when an earlier
# one failed, and the target fails if any did. SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_FOLD_CORES ?= 6
SIGNOFF_TOP_CORES ?= 8
.PHONY: signoff
signoff:
	mkdir -p $(BUILD_DIR)/signoff
	status=0; \
	$(MAKE) --no-print-directory vu_fold-latency || status=1; \
	signoff run signoff/vu_fold.toml -j $(SIGNOFF_FOLD_CORES) $(SIGNOFF_FLAGS) \
	  > $(BUILD_DIR)/signoff/vu_fold.log 2>&1 & fold=$$!; \
	$(MAKE) --no-print-directory oronsay_vu || status=1; \
	wait $$fold || status=1; cat $(BUILD_DIR)/signoff/vu_fold.log; \
	signoff run signoff/oronsay_vu.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the project's own scripts on the signed-off levels, and the hand-off
# views; every one runs, and the target fails if any did
OWN_CHECKS = views hold-account flat-timing clock-figures layout-figures ir-combined \
  scan-sim xstate-sim window-probe gate-edges
.PHONY: own-checks
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# worst setup and hold path of each mode, cut from the timing reports of each
# level's sign-off and of flat timing into runs/paths; PATHS_FOLD_RUN and
# PATHS_TOP_RUN name the runs as the run table does
PATHS_OUT ?= runs/paths
PATHS_FOLD_SIGNOFF ?= $(BUILD_DIR)/signoff/vu_fold
PATHS_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/oronsay_vu
PATHS_FLAT ?= $(BUILD_DIR)/figures/flat_timing
PATHS_FOLD_RUN ?=
PATHS_TOP_RUN ?=
PATHS = $(PYTHON) scripts/path_excerpt.py
paths_named = test -n "$(1)" || { echo "$(2) must name the run, such as $(3)"; exit 1; }

.PHONY: path-excerpts path-excerpt-fold path-excerpt-top path-excerpt-flat path-excerpts-fails
path-excerpts:
	status=0; \
	for part in fold top flat; do \
	  $(MAKE) --no-print-directory path-excerpt-$$part || status=1; \
	done; \
	exit $$status

path-excerpt-fold:
	@$(call paths_named,$(PATHS_FOLD_RUN),PATHS_FOLD_RUN,vu_fold-r7)
	$(PATHS) signoff $(PATHS_FOLD_SIGNOFF) --level vu_fold --run $(PATHS_FOLD_RUN) --out $(PATHS_OUT)/$(PATHS_FOLD_RUN).txt

path-excerpt-top:
	@$(call paths_named,$(PATHS_TOP_RUN),PATHS_TOP_RUN,oronsay_vu-r9)
	$(PATHS) signoff $(PATHS_TOP_SIGNOFF) --level oronsay_vu --run $(PATHS_TOP_RUN) --out $(PATHS_OUT)/$(PATHS_TOP_RUN).txt

path-excerpt-flat:
	@$(call paths_named,$(PATHS_FOLD_RUN),PATHS_FOLD_RUN,vu_fold-r7)
	@$(call paths_named,$(PATHS_TOP_RUN),PATHS_TOP_RUN,oronsay_vu-r9)
	$(PATHS) flat $(PATHS_FLAT) --run "flat timing of $(PATHS_FOLD_RUN) with $(PATHS_TOP_RUN)" \
	  --out $(PATHS_OUT)/flat-$(PATHS_FOLD_RUN)-$(PATHS_TOP_RUN).txt

# fails on a partition's sign-off report that holds no path, and on a flat
# session log without its worst setup path; the copies keep only the reports
PATHS_BROKEN = $(BUILD_DIR)/paths/broken
path-excerpts-fails:
	rm -rf $(PATHS_BROKEN)
	mkdir -p $(PATHS_BROKEN)/signoff $(PATHS_BROKEN)/flat
	cp $(PATHS_FOLD_SIGNOFF)/report.json $(PATHS_BROKEN)/signoff/
	cd $(PATHS_FOLD_SIGNOFF) && find timing -name '*.rpt' -exec cp --parents {} $(abspath $(PATHS_BROKEN))/signoff/ \;
	report=$$(ls $(PATHS_BROKEN)/signoff/timing/func/*/setup.rpt | head -1) && echo "No paths found." > $$report
	! $(PATHS) signoff $(PATHS_BROKEN)/signoff --level vu_fold --run broken --out $(PATHS_BROKEN)/signoff.txt \
	  > $(PATHS_BROKEN)/signoff.log
	grep -q "^CHECK FAIL input .*/setup.rpt:1: no path" $(PATHS_BROKEN)/signoff.log
	test -s $(PATHS_FLAT)/func_SS.log
	cp $(PATHS_FLAT)/*_*.log $(PATHS_BROKEN)/flat/
	awk '/^worst setup path, func_SS$$/ { skip = 1; next } /^(worst |FIGURES COMPLETE)/ { skip = 0 } !skip' \
	  $(PATHS_FLAT)/func_SS.log > $(PATHS_BROKEN)/flat/func_SS.log
	! $(PATHS) flat $(PATHS_BROKEN)/flat --run broken --out $(PATHS_BROKEN)/flat.txt > $(PATHS_BROKEN)/flat.log
	grep -q "^CHECK FAIL input .*func_SS.log: 0 sections 'worst setup path, func_SS'" $(PATHS_BROKEN)/flat.log

# sign-off's function checks at both levels: design file, bench and mutants
SIGNOFF_OUT := $(BUILD_DIR)/signoff
.PHONY: ci-function
ci-function: model-check gate-edges-rtl
	signoff run signoff/oronsay_vu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/ci_oronsay_vu
	signoff run signoff/vu_fold.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/ci_vu_fold

# constraints and taps of each level before routing, on each level's placed
# database. The top is placed too, because its scan exceptions match paths
# only once the chains are stitched.
.PHONY: ci-early
ci-early: ci-flow
	signoff run signoff/vu_fold.toml --early $(FOLD_DIR)/place/3_place.odb -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/ci_vu_fold_early
	$(MAKE) --no-print-directory oronsay_vu-global-place TOP_FOLD_STAGE=place
	signoff run signoff/oronsay_vu.toml --early $(BUILD_DIR)/oronsay_vu/results/asap7/oronsay_vu/base/3_3_place_gp.odb \
	  -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci_oronsay_vu_early

# vu_fold

FOLD_CONFIG := flow/vu_fold/config.mk
FOLD_DIR := $(BUILD_DIR)/vu_fold
FOLD_WORK := $(CURDIR)/$(FOLD_DIR)/orfs
FOLD_RESULTS := $(FOLD_WORK)/results/asap7/vu_fold/base
FOLD_REPORTS := $(FOLD_WORK)/reports/asap7/vu_fold/base
# The partition's thread count is pinned, because placement and the clock
# tree do not repeat exactly under another one.
FOLD_CORES := 8
FOLD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FOLD_CONFIG) WORK_HOME=$(FOLD_WORK) NUM_CORES=$(FOLD_CORES)
FOLD_GROUPS := design,macros,every stage

.PHONY: vu_fold-synth vu_fold-floorplan vu_fold-place vu_fold-report vu_fold-check

vu_fold-synth:
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys-canonicalize
	$(STAGE) vu_fold-synth $(FOLD_DIR)/synth/stamp \
	  --input $(FOLD_RESULTS)/1_1_yosys_canonicalize.rtlil constraints/vu_fold_func.sdc \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),synthesis" \
	  --key "$(DONT_USE_SYNTH)" \
	  --output $(FOLD_DIR)/synth/1_synth.odb $(FOLD_DIR)/synth/cells.rpt \
	  -- $(MAKE) --no-print-directory vu_fold-synth-run

.PHONY: vu_fold-synth-run
vu_fold-synth-run:
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys do-1_synth
	mkdir -p $(FOLD_DIR)/synth
	cp $(FOLD_RESULTS)/1_2_yosys.v $(FOLD_RESULTS)/1_synth.odb $(FOLD_RESULTS)/1_synth.sdc \
	  $(FOLD_REPORTS)/synth_stat.txt $(FOLD_DIR)/synth/
	$(PYTHON) flow/common/synth_cells.py $(FOLD_DIR)/synth/1_2_yosys.v \
	  $(FOLD_DIR)/synth/synth_stat.txt > $(FOLD_DIR)/synth/cells.rpt

vu_fold-floorplan: vu_fold-synth
	$(STAGE) vu_fold-floorplan $(FOLD_DIR)/floorplan/stamp \
	  --input $(FOLD_DIR)/synth/1_synth.odb $(FOLD_DIR)/synth/1_synth.sdc \
	    flow/vu_fold/floorplan.tcl flow/vu_fold/pins.tcl flow/vu_fold/macros.tcl \
	    flow/vu_fold/pdn.tcl flow/vu_fold/footprint.tcl scripts/scan_stitch.tcl \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),floorplan,scan" \
	  --key "$(DONT_USE_LAYOUT)" "$(FOLD_CORES)" \
	  --output $(FOLD_DIR)/floorplan/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory vu_fold-floorplan-run

.PHONY: vu_fold-floorplan-run
vu_fold-floorplan-run:
	mkdir -p $(FOLD_RESULTS) $(FOLD_DIR)/floorplan
	cp $(FOLD_DIR)/synth/1_synth.odb $(FOLD_DIR)/synth/1_synth.sdc $(FOLD_RESULTS)/
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-floorplan
	cp $(FOLD_RESULTS)/2_floorplan.odb $(FOLD_RESULTS)/2_floorplan.sdc \
	  $(FOLD_REPORTS)/floorplan_size.rpt $(FOLD_REPORTS)/scan_swap.rpt $(FOLD_DIR)/floorplan/

vu_fold-place: vu_fold-floorplan
	$(STAGE) vu_fold-place $(FOLD_DIR)/place/stamp \
	  --input $(FOLD_DIR)/floorplan/2_floorplan.odb $(FOLD_DIR)/floorplan/2_floorplan.sdc \
	    flow/vu_fold/post_global_place.tcl scripts/scan_stitch.tcl flow/common/connect_supplies.tcl \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),scan,placement" \
	  --key "$(DONT_USE_LAYOUT)" "$(FOLD_CORES)" \
	  --output $(FOLD_DIR)/place/3_place.odb \
	  -- $(MAKE) --no-print-directory vu_fold-place-run
	$(MAKE) --no-print-directory vu_fold-report

.PHONY: vu_fold-place-run
vu_fold-place-run:
	mkdir -p $(FOLD_RESULTS) $(FOLD_DIR)/place
	cp $(FOLD_DIR)/floorplan/2_floorplan.odb $(FOLD_DIR)/floorplan/2_floorplan.sdc $(FOLD_RESULTS)/
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-place
	cp $(FOLD_RESULTS)/3_place.odb $(FOLD_RESULTS)/3_place.sdc $(FOLD_REPORTS)/scan_chains.rpt \
	  $(FOLD_DIR)/place/
	CONNECT_DB=$(FOLD_DIR)/place/3_place.odb openroad -no_init -exit flow/common/connect_supplies.tcl \
	  > $(FOLD_DIR)/place/connect_supplies.log 2>&1

# timing, utilization, cells, scan and congestion after placement, and a picture
vu_fold-report:
	$(STAGE) vu_fold-report $(FOLD_DIR)/report/stamp \
	  --input $(FOLD_DIR)/place/3_place.odb $(FOLD_DIR)/place/3_place.sdc \
	    $(FOLD_DIR)/place/scan_chains.rpt flow/common/report.tcl flow/common/image.tcl \
	  --key "$(FOLD_CORES)" \
	  --output $(FOLD_DIR)/place/report.txt $(FOLD_DIR)/place/place.png \
	  -- $(MAKE) --no-print-directory vu_fold-report-run

.PHONY: vu_fold-report-run
vu_fold-report-run:
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	  RUN_LOG_NAME_STEM=report REPORT_DB=$(CURDIR)/$(FOLD_DIR)/place/3_place.odb \
	  REPORT_SDC=$(CURDIR)/$(FOLD_DIR)/place/3_place.sdc \
	  REPORT_CHAINS=$(CURDIR)/$(FOLD_DIR)/place/scan_chains.rpt \
	  REPORT_FILE=$(CURDIR)/$(FOLD_DIR)/place/report.txt
	IMAGE_DB=$(FOLD_DIR)/place/3_place.odb IMAGE_FILE=$(FOLD_DIR)/place/place.png IMAGE_HEIGHT=640 \
	  IMAGE_BLOCKS="u_resampler u_fft u_scorer u_spectrum_buffer" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/common/image.tcl > $(FOLD_DIR)/place/image.log 2>&1
	test -s $(FOLD_DIR)/place/place.png

# clock tree, routing and the final database, at both corners
FOLD_CORNERS := CORNERS='slow fast'

.PHONY: vu_fold-cts vu_fold-cts-run vu_fold-route vu_fold-route-run vu_fold-final vu_fold-final-run
vu_fold-cts: vu_fold-place
	$(STAGE) vu_fold-cts $(FOLD_DIR)/cts/stamp \
	  --input $(FOLD_DIR)/place/3_place.odb $(FOLD_DIR)/place/3_place.sdc \
	    flow/common/pre_cts.tcl flow/common/post_cts.tcl constraints/vu_fold_func.sdc \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),clock tree" \
	  --key "$(DONT_USE_LAYOUT)" "$(FOLD_CORES)" "$(FOLD_CORNERS)" \
	  --output $(FOLD_DIR)/cts/4_cts.odb $(FOLD_DIR)/cts/4_cts.sdc \
	  -- $(MAKE) --no-print-directory vu_fold-cts-run

vu_fold-cts-run:
	mkdir -p $(FOLD_RESULTS) $(FOLD_DIR)/cts
	cp $(FOLD_DIR)/place/3_place.odb $(FOLD_DIR)/place/3_place.sdc $(FOLD_RESULTS)/
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' $(FOLD_CORNERS) do-cts
	cp $(FOLD_RESULTS)/4_cts.odb $(FOLD_RESULTS)/4_cts.sdc $(FOLD_DIR)/cts/
	cp $(FOLD_WORK)/logs/asap7/vu_fold/base/4_1_cts.log $(FOLD_DIR)/cts/

vu_fold-route: vu_fold-cts
	$(STAGE) vu_fold-route $(FOLD_DIR)/route/stamp \
	  --input $(FOLD_DIR)/cts/4_cts.odb $(FOLD_DIR)/cts/4_cts.sdc \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),clock tree" \
	  --key "$(DONT_USE_LAYOUT)" "$(FOLD_CORES)" "$(FOLD_CORNERS)" \
	  --output $(FOLD_DIR)/route/5_route.odb $(FOLD_DIR)/route/5_route.sdc \
	  -- $(MAKE) --no-print-directory vu_fold-route-run

vu_fold-route-run:
	mkdir -p $(FOLD_RESULTS) $(FOLD_DIR)/route
	cp $(FOLD_DIR)/cts/4_cts.odb $(FOLD_DIR)/cts/4_cts.sdc $(FOLD_RESULTS)/
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' $(FOLD_CORNERS) do-route
	cp $(FOLD_RESULTS)/5_route.odb $(FOLD_RESULTS)/5_route.sdc $(FOLD_DIR)/route/
	cp $(FOLD_WORK)/logs/asap7/vu_fold/base/5_*.log $(FOLD_DIR)/route/

vu_fold-final: vu_fold-route
	$(STAGE) vu_fold-final $(FOLD_DIR)/final/stamp \
	  --input $(FOLD_DIR)/route/5_route.odb $(FOLD_DIR)/route/5_route.sdc \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),clock tree" \
	  --key "$(DONT_USE_LAYOUT)" "$(FOLD_CORES)" "$(FOLD_CORNERS)" \
	  --output $(FOLD_DIR)/final/6_final.odb $(FOLD_DIR)/final/6_final.gds $(FOLD_DIR)/final/6_final.v \
	    $(FOLD_DIR)/final/6_final.sdc \
	  -- $(MAKE) --no-print-directory vu_fold-final-run

# do-gds, not gds: the gds target's file rules would run every stage again
# on the copied databases' dates
vu_fold-final-run:
	mkdir -p $(FOLD_RESULTS) $(FOLD_DIR)/final
	cp $(FOLD_DIR)/route/5_route.odb $(FOLD_DIR)/route/5_route.sdc $(FOLD_RESULTS)/
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' $(FOLD_CORNERS) do-finish
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' $(FOLD_CORNERS) do-gds
	cp $(FOLD_RESULTS)/6_final.odb $(FOLD_RESULTS)/6_final.gds $(FOLD_RESULTS)/6_final.v \
	  $(FOLD_RESULTS)/6_final.sdc $(FOLD_DIR)/final/
	cp $(FOLD_RESULTS)/6_final.spef $(FOLD_DIR)/final/

# threshold-voltage swaps on the routed database for the last hold and setup
# misses, then the GDS again from its DEF; the hold margin covers the few
# picoseconds that hold inside the partition loses in flat timing
FOLD_ECO_HOLD_MARGIN ?= 5
FOLD_ECO_SETUP_MARGIN ?= 3
.PHONY: vu_fold-eco vu_fold-eco-run
vu_fold-eco: vu_fold-final
	$(STAGE) vu_fold-eco $(FOLD_DIR)/eco/stamp \
	  --input $(FOLD_DIR)/final/6_final.odb $(FOLD_DIR)/final/6_final.spef constraints/vu_fold_func.sdc \
	    flow/vu_fold/eco.tcl flow/common/vt_eco.tcl \
	  --config "$(FOLD_CONFIG):$(FOLD_GROUPS),clock tree" \
	  --key "$(FOLD_ECO_HOLD_MARGIN)" "$(FOLD_ECO_SETUP_MARGIN)" \
	  --output $(FOLD_DIR)/eco/6_eco.odb $(FOLD_DIR)/eco/6_eco.gds $(FOLD_DIR)/eco/6_eco.v \
	  -- $(MAKE) --no-print-directory vu_fold-eco-run

vu_fold-eco-run:
	mkdir -p $(FOLD_DIR)/eco
	ECO_DB=$(FOLD_DIR)/final/6_final.odb ECO_SPEF=$(FOLD_DIR)/final/6_final.spef \
	  ECO_SDC=constraints/vu_fold_func.sdc ECO_OUT=$(FOLD_DIR)/eco \
	  ECO_HOLD_MARGIN_PS=$(FOLD_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN_PS=$(FOLD_ECO_SETUP_MARGIN) \
	  ECO_COMMON=flow/common/vt_eco.tcl \
	  openroad -no_init -threads $(FOLD_CORES) -exit flow/vu_fold/eco.tcl > $(FOLD_DIR)/eco/eco.log 2>&1 \
	  || { tail -20 $(FOLD_DIR)/eco/eco.log; exit 1; }
	cp $(FOLD_DIR)/eco/6_eco.def $(FOLD_RESULTS)/6_final.def
	$(FOLD_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' $(FOLD_CORNERS) do-gds
	cp $(FOLD_RESULTS)/6_final.gds $(FOLD_DIR)/eco/6_eco.gds

# picture of the routed partition, units coloured, for the run records
FOLD_PICTURE_WIDTH ?= 1000
.PHONY: vu_fold-picture
vu_fold-picture: vu_fold-eco
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FOLD_DIR)/eco/6_eco.odb PICTURE_PNG=$(FOLD_DIR)/eco/route.png \
	  PICTURE_WIDTH=$(FOLD_PICTURE_WIDTH) \
	  openroad -gui -no_init -exit flow/vu_fold/picture.tcl > $(FOLD_DIR)/eco/picture.log 2>&1 \
	  || { tail -5 $(FOLD_DIR)/eco/picture.log; exit 1; }
	grep "^picture:" $(FOLD_DIR)/eco/picture.log
	convert $(FOLD_DIR)/eco/route.png -resize $(FOLD_PICTURE_WIDTH)x -colors 32 PNG8:$(FOLD_DIR)/eco/route_record.png
	test -s $(FOLD_DIR)/eco/route_record.png

# clock-port latency of the routed partition at each corner, from an edge
# with the transition that the top's trunk delivers at the pin
# (specification, Partition timing)
FOLD_LATENCY_TRANSITION_PS ?= 17
FOLD_LATENCY_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib)
.PHONY: vu_fold-latency
vu_fold-latency: vu_fold-eco
	mkdir -p $(FOLD_DIR)/latency
	rm -f $(FOLD_DIR)/latency/*.txt
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(call FOLD_LATENCY_LIBS,SS)";; TT) libs="$(call FOLD_LATENCY_LIBS,TT)";; FF) libs="$(call FOLD_LATENCY_LIBS,FF)";; esac; \
	  LATENCY_LIBS="$$libs" LATENCY_ODB=$(FOLD_DIR)/eco/6_eco.odb LATENCY_SPEF=$(FOLD_DIR)/final/6_final.spef \
	    LATENCY_TRANSITION_PS=$(FOLD_LATENCY_TRANSITION_PS) LATENCY_CORNER=$$corner \
	    LATENCY_OUT=$(FOLD_DIR)/latency/$$corner.txt \
	    openroad -no_init -threads 2 -exit flow/vu_fold/latency.tcl > $(FOLD_DIR)/latency/$$corner.log 2>&1 & \
	done; wait
	cat $(FOLD_DIR)/latency/SS.txt $(FOLD_DIR)/latency/TT.txt $(FOLD_DIR)/latency/FF.txt

# floorplan and scan targets held against the placed database
vu_fold-check:
	CHECK_DB=$(FOLD_DIR)/place/3_place.odb CHECK_CONFIG=$(FOLD_CONFIG) \
	  CHECK_REPORT=$(FOLD_DIR)/place/report.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The check fails on a moved macro, on a report without its congestion
# section and on a missing database.
.PHONY: vu_fold-check-fails
vu_fold-check-fails:
	mkdir -p $(FOLD_DIR)/check
	MOVE_SOURCE=$(FOLD_DIR)/place/3_place.odb MOVE_TARGET=$(FOLD_DIR)/check/moved_macro.odb \
	  openroad -no_init -exit flow/common/move_macro.tcl > $(FOLD_DIR)/check/moved_macro.log 2>&1
	! CHECK_DB=$(FOLD_DIR)/check/moved_macro.odb CHECK_CONFIG=$(FOLD_CONFIG) \
	  CHECK_REPORT=$(FOLD_DIR)/place/report.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FOLD_DIR)/check/moved_macro.txt 2>&1
	grep FAIL $(FOLD_DIR)/check/moved_macro.txt
	sed '/^== congestion/d' $(FOLD_DIR)/place/report.txt > $(FOLD_DIR)/check/report_cut.txt
	! CHECK_DB=$(FOLD_DIR)/place/3_place.odb CHECK_CONFIG=$(FOLD_CONFIG) \
	  CHECK_REPORT=$(FOLD_DIR)/check/report_cut.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FOLD_DIR)/check/report_cut.txt.log 2>&1
	grep FAIL $(FOLD_DIR)/check/report_cut.txt.log
	! CHECK_DB=$(FOLD_DIR)/check/absent.odb CHECK_CONFIG=$(FOLD_CONFIG) \
	  CHECK_REPORT=$(FOLD_DIR)/place/report.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FOLD_DIR)/check/absent.txt 2>&1
	grep FAIL $(FOLD_DIR)/check/absent.txt

# what CI runs for the flow
.PHONY: ci-flow
ci-flow: vu_fold-place
	$(MAKE) --no-print-directory vu_fold-check
	$(MAKE) --no-print-directory vu_fold-check-fails

-include flow/oronsay_vu/rules.mk
-include figures/rules.mk
-include sim/rules.mk
-include flow/views/rules.mk
