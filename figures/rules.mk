FIGURES_BUILD := build/figures
FIGURES_PLATFORM = $(FLOW_HOME)/platforms/asap7
FIGURES_PYTHON ?= python3
FIGURES_THREADS ?= 3

# the figures of a development run: partition after its clock tree, top
# after global placement, both with placement estimates of their parasitics
FIGURES_DEVELOPMENT ?= 0
FIGURES_DEVELOPMENT_FOLD_ODB ?= build/vu_fold/cts/4_cts.odb
FIGURES_DEVELOPMENT_TOP_ODB ?= build/oronsay_vu/results/asap7/oronsay_vu/base/3_3_place_gp.odb
FIGURES_DEVELOPMENT_FOLD_LIB ?= build/oronsay_vu/abstract/vu_fold_slow.lib
# 0 once the top has its own tree (a clock-tree stage database)
FIGURES_DEVELOPMENT_TOP_TREE ?= 1
ifeq ($(FIGURES_DEVELOPMENT),1)
FIGURES_FOLD_OUT ?= $(FIGURES_BUILD)/development/vu_fold
FIGURES_TOP_OUT ?= $(FIGURES_BUILD)/development/oronsay_vu
FIGURES_FOLD_REPORT ?= build/signoff/vu_fold/report.json
FIGURES_TOP_DROP_VDD ?= build/oronsay_vu/drop_VDD.csv
FIGURES_TOP_DROP_VSS ?= build/oronsay_vu/drop_VSS.csv
endif

# sign-off's outputs of each level
FIGURES_FOLD_OUT ?= build/signoff/vu_fold
FIGURES_TOP_OUT ?= build/signoff/oronsay_vu
FIGURES_FOLD_NETLIST ?= $(FIGURES_FOLD_OUT)/layout/final.v
FIGURES_TOP_NETLIST ?= $(FIGURES_TOP_OUT)/layout/final.v
FIGURES_FOLD_PARASITICS ?= $(FIGURES_FOLD_OUT)/parasitics
FIGURES_TOP_PARASITICS ?= $(FIGURES_TOP_OUT)/parasitics
FIGURES_FOLD_DB ?= $(FIGURES_FOLD_OUT)/layout/final.odb
FIGURES_TOP_DB ?= $(FIGURES_TOP_OUT)/layout/final.odb
FIGURES_FOLD_REPORT ?= $(FIGURES_FOLD_OUT)/report.json
FIGURES_TOP_DROP_VDD ?= $(FIGURES_TOP_OUT)/ir/VDD.voltage.csv
FIGURES_TOP_DROP_VSS ?= $(FIGURES_TOP_OUT)/ir/VSS.voltage.csv
FIGURES_CLOCK_TREE ?= 1

# the kit's cells in three flavours and the register files, by corner
figures_libs = $(foreach vt,LVT RVT SLVT, \
  $(FIGURES_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FIGURES_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FIGURES_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FIGURES_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FIGURES_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46, \
  $(FIGURES_PLATFORM)/lib/NLDM/$(macro).lib)

# flat sessions: netlists, parasitics and constraints of both levels
FIGURES_FLAT_TARGETS = flat-timing flat-timing-fails clock-figures clock-figures-fails
$(FIGURES_FLAT_TARGETS): export FLAT_LIBS_SS = $(strip $(call figures_libs,SS))
$(FIGURES_FLAT_TARGETS): export FLAT_LIBS_TT = $(strip $(call figures_libs,TT))
$(FIGURES_FLAT_TARGETS): export FLAT_LIBS_FF = $(strip $(call figures_libs,FF))
$(FIGURES_FLAT_TARGETS): export FLAT_FOLD_NETLIST = $(FIGURES_FOLD_NETLIST)
$(FIGURES_FLAT_TARGETS): export FLAT_TOP_NETLIST = $(FIGURES_TOP_NETLIST)
$(FIGURES_FLAT_TARGETS): export FLAT_FOLD_PARASITICS = $(FIGURES_FOLD_PARASITICS)
$(FIGURES_FLAT_TARGETS): export FLAT_TOP_PARASITICS = $(FIGURES_TOP_PARASITICS)

# sta splits a flat name at its '/' when it resolves a SPEF against a
# Verilog netlist, so the passing runs read copies with those renamed
FIGURES_NAMES = $(FIGURES_BUILD)/names
flat-timing clock-figures: export FLAT_FOLD_NETLIST = $(FIGURES_NAMES)/fold/final.v
flat-timing clock-figures: export FLAT_TOP_NETLIST = $(FIGURES_NAMES)/top/final.v
flat-timing clock-figures: export FLAT_FOLD_PARASITICS = $(FIGURES_NAMES)/fold
flat-timing clock-figures: export FLAT_TOP_PARASITICS = $(FIGURES_NAMES)/top
.PHONY: figures-names
figures-names:
	mkdir -p $(FIGURES_NAMES)/fold $(FIGURES_NAMES)/top
	$(FIGURES_PYTHON) figures/flat_names.py netlist $(FIGURES_FOLD_NETLIST) $(FIGURES_NAMES)/fold/final.v
	$(FIGURES_PYTHON) figures/flat_names.py netlist $(FIGURES_TOP_NETLIST) $(FIGURES_NAMES)/top/final.v
	for corner in SS TT FF; do \
	  $(FIGURES_PYTHON) figures/flat_names.py spef $(FIGURES_FOLD_PARASITICS)/$$corner.spef $(FIGURES_NAMES)/fold/$$corner.spef && \
	  $(FIGURES_PYTHON) figures/flat_names.py spef $(FIGURES_TOP_PARASITICS)/$$corner.spef $(FIGURES_NAMES)/top/$$corner.spef || exit 1; \
	done
$(FIGURES_FLAT_TARGETS): export FLAT_SDC_func = constraints/oronsay_vu_func.sdc
$(FIGURES_FLAT_TARGETS): export FLAT_SDC_shift = constraints/oronsay_vu_shift.sdc
$(FIGURES_FLAT_TARGETS): export FLAT_CLOCK_TREE = $(FIGURES_CLOCK_TREE)
FIGURES_STA = sta -no_init -no_splash -threads $(FIGURES_THREADS) -exit
FIGURES_RUN = $(FIGURES_PYTHON) figures/run.py

# flat timing: slack, boundary paths, port budgets, window path hold
FIGURES_TIMING_SESSIONS ?= func:SS shift:SS func:FF shift:FF
FIGURES_PORT_SHARE ?= 0.40
FIGURES_SCAN_SHARE_SHIFT ?= 0.50
FIGURES_SETUP_UNCERTAINTY ?= 25
FIGURES_HOLD_UNCERTAINTY ?= 8
flat-timing flat-timing-fails: export FLAT_PORT_SHARE = $(FIGURES_PORT_SHARE)
flat-timing flat-timing-fails: export FLAT_SCAN_SHARE_SHIFT = $(FIGURES_SCAN_SHARE_SHIFT)
flat-timing flat-timing-fails: export FLAT_SETUP_CORNERS = SS
flat-timing flat-timing-fails: export FLAT_SETUP_UNCERTAINTY = $(FIGURES_SETUP_UNCERTAINTY)
flat-timing flat-timing-fails: export FLAT_HOLD_UNCERTAINTY = $(FIGURES_HOLD_UNCERTAINTY)

# the kit's sequential cells as sign-off reads them, whose clock gates pass a
# rising edge while scan_en is held at 1
FIGURES_LIBERTY = $(FIGURES_BUILD)/liberty
figures_sequential = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
figures_timing_libs = $(foreach lib,$(call figures_libs,$(1)), \
  $(if $(call figures_sequential,$(lib)),$(FIGURES_LIBERTY)/$(notdir $(lib)),$(lib)))
flat-timing flat-timing-fails: export FLAT_LIBS_SS = $(strip $(call figures_timing_libs,SS))
flat-timing flat-timing-fails: export FLAT_LIBS_TT = $(strip $(call figures_timing_libs,TT))
flat-timing flat-timing-fails: export FLAT_LIBS_FF = $(strip $(call figures_timing_libs,FF))
.PHONY: figures-liberty
figures-liberty:
	mkdir -p $(FIGURES_LIBERTY)
	for lib in $(call figures_sequential,$(foreach corner,SS TT FF,$(call figures_libs,$(corner)))); do \
	  $(FIGURES_PYTHON) figures/flat_names.py liberty $$lib $(FIGURES_LIBERTY)/$$(basename $$lib) || exit 1; \
	done

.PHONY: flat-timing flat-timing-fails
flat-timing: figures-names figures-liberty
	$(FIGURES_RUN) --out $(FIGURES_BUILD)/flat_timing \
	  $(foreach session,$(FIGURES_TIMING_SESSIONS),--session $(session)) -- $(FIGURES_STA) figures/flat_timing.tcl

# fails on a partition netlist that lacks its module, on a partition's
# parasitics that belong to the top, on missing parasitics, and on the kit's
# own clock gates in mode shift, whose gated registers are left unclocked
FIGURES_BROKEN = $(FIGURES_BUILD)/broken
flat-timing-fails: figures-names figures-liberty
	mkdir -p $(FIGURES_BROKEN)/netlist $(FIGURES_BROKEN)/parasitics
	test -s $(FIGURES_FOLD_NETLIST)
	sed 's/^module vu_fold /module vu_fold_renamed /' $(FIGURES_FOLD_NETLIST) > $(FIGURES_BROKEN)/netlist/vu_fold.v
	! FLAT_FOLD_NETLIST=$(FIGURES_BROKEN)/netlist/vu_fold.v $(FIGURES_RUN) --out $(FIGURES_BROKEN)/link \
	  --session func:SS -- $(FIGURES_STA) figures/flat_timing.tcl > $(FIGURES_BROKEN)/link.txt
	grep -q "CHECK FAIL input link incomplete" $(FIGURES_BROKEN)/link.txt
	ln -sf $(abspath $(FIGURES_TOP_PARASITICS))/SS.spef $(FIGURES_BROKEN)/parasitics/SS.spef
	! FLAT_FOLD_PARASITICS=$(FIGURES_BROKEN)/parasitics $(FIGURES_RUN) --out $(FIGURES_BROKEN)/annotation \
	  --session func:SS -- $(FIGURES_STA) figures/flat_timing.tcl > $(FIGURES_BROKEN)/annotation.txt
	grep -q "CHECK FAIL input parasitics incomplete" $(FIGURES_BROKEN)/annotation.txt
	! FLAT_FOLD_PARASITICS=$(FIGURES_BROKEN)/absent $(FIGURES_RUN) --out $(FIGURES_BROKEN)/absent \
	  --session func:SS -- $(FIGURES_STA) figures/flat_timing.tcl > $(FIGURES_BROKEN)/absent.txt
	grep -q "CHECK FAIL input no file" $(FIGURES_BROKEN)/absent.txt
	! FLAT_LIBS_SS="$(strip $(call figures_libs,SS))" \
	  FLAT_FOLD_NETLIST=$(FIGURES_NAMES)/fold/final.v FLAT_TOP_NETLIST=$(FIGURES_NAMES)/top/final.v \
	  FLAT_FOLD_PARASITICS=$(FIGURES_NAMES)/fold FLAT_TOP_PARASITICS=$(FIGURES_NAMES)/top \
	  $(FIGURES_RUN) --out $(FIGURES_BROKEN)/gates \
	  --session shift:SS -- $(FIGURES_STA) figures/flat_timing.tcl > $(FIGURES_BROKEN)/gates.txt
	grep -q "CHECK FAIL unconstrained_endpoints_shift_SS" $(FIGURES_BROKEN)/gates.txt
	grep -q "CHECK FAIL unclocked_registers_shift_SS" $(FIGURES_BROKEN)/gates.txt

# clock figures in mode func at each corner; the partition's latency from
# its clock pin is held to a stated figure, the E2 offset to none, and the
# skew and insertion over both levels to their limits
FIGURES_CLOCK_CORNERS ?= SS TT FF
FIGURES_FOLD_LATENCY_SS ?= 213
FIGURES_FOLD_LATENCY_TT ?= 167
FIGURES_FOLD_LATENCY_FF ?= 144
FIGURES_FOLD_LATENCY_TOLERANCE ?= 20
FIGURES_E2_OFFSET ?= 20
FIGURES_SKEW_LIMIT ?= 100
FIGURES_INSERTION_LIMIT ?= 600
FIGURES_FOLD_MEAN_SPREAD ?= 10
clock-figures clock-figures-fails: export FLAT_SKEW_LIMIT = $(FIGURES_SKEW_LIMIT)
clock-figures clock-figures-fails: export FLAT_INSERTION_LIMIT = $(FIGURES_INSERTION_LIMIT)
clock-figures clock-figures-fails: export FLAT_FOLD_MEAN_SPREAD = $(FIGURES_FOLD_MEAN_SPREAD)
clock-figures clock-figures-fails: export FLAT_FOLD_LATENCY_SS = $(FIGURES_FOLD_LATENCY_SS)
clock-figures clock-figures-fails: export FLAT_FOLD_LATENCY_TT = $(FIGURES_FOLD_LATENCY_TT)
clock-figures clock-figures-fails: export FLAT_FOLD_LATENCY_FF = $(FIGURES_FOLD_LATENCY_FF)
clock-figures clock-figures-fails: export FLAT_FOLD_LATENCY_TOLERANCE = $(FIGURES_FOLD_LATENCY_TOLERANCE)
clock-figures clock-figures-fails: export FLAT_E2_OFFSET = $(FIGURES_E2_OFFSET)

.PHONY: clock-figures clock-figures-fails
clock-figures: figures-names
	$(FIGURES_RUN) --out $(FIGURES_BUILD)/clock_figures \
	  $(foreach corner,$(FIGURES_CLOCK_CORNERS),--session func:$(corner)) -- $(FIGURES_STA) figures/clock_figures.tcl

# fails on ideal clocks, and on a stated latency 100 ps off
clock-figures-fails:
	mkdir -p $(FIGURES_BROKEN)
	! FLAT_CLOCK_TREE=0 $(FIGURES_RUN) --out $(FIGURES_BROKEN)/ideal \
	  --session func:SS -- $(FIGURES_STA) figures/clock_figures.tcl > $(FIGURES_BROKEN)/ideal.txt
	grep -q "CHECK FAIL input clk is ideal" $(FIGURES_BROKEN)/ideal.txt
	! FLAT_FOLD_LATENCY_SS=$$($(FIGURES_PYTHON) -c 'print($(FIGURES_FOLD_LATENCY_SS) + 100)') \
	  $(FIGURES_RUN) --out $(FIGURES_BROKEN)/latency \
	  --session func:SS -- $(FIGURES_STA) figures/clock_figures.tcl > $(FIGURES_BROKEN)/latency.txt
	grep -q "CHECK FAIL clock_port_latency_u_fold0_SS" $(FIGURES_BROKEN)/latency.txt

# hold buffers, SLVT share and utilisation of each level's database
FIGURES_LAYOUT = LAYOUT_FOLD_DB=$(FIGURES_FOLD_DB) LAYOUT_TOP_DB=$(FIGURES_TOP_DB)
FIGURES_OPENROAD = openroad -no_init -no_splash -threads $(FIGURES_THREADS) -exit

.PHONY: layout-figures layout-figures-fails
layout-figures:
	$(FIGURES_LAYOUT) $(FIGURES_RUN) --out $(FIGURES_BUILD)/layout_figures -- \
	  $(FIGURES_OPENROAD) figures/layout_figures.tcl

# fails on the levels' databases swapped, and on a missing database
layout-figures-fails:
	! LAYOUT_FOLD_DB=$(FIGURES_TOP_DB) LAYOUT_TOP_DB=$(FIGURES_FOLD_DB) \
	  $(FIGURES_RUN) --out $(FIGURES_BROKEN)/swapped -- \
	  $(FIGURES_OPENROAD) figures/layout_figures.tcl > $(FIGURES_BROKEN)/swapped.txt
	grep -q "CHECK FAIL input" $(FIGURES_BROKEN)/swapped.txt
	! LAYOUT_FOLD_DB=$(FIGURES_BROKEN)/absent.odb LAYOUT_TOP_DB=$(FIGURES_TOP_DB) \
	  $(FIGURES_RUN) --out $(FIGURES_BROKEN)/absent_db -- \
	  $(FIGURES_OPENROAD) figures/layout_figures.tcl > $(FIGURES_BROKEN)/absent_db.txt
	grep -q "CHECK FAIL input no file" $(FIGURES_BROKEN)/absent_db.txt

# static drop of the partition and of the top under it, on each rail, against
# the sum of the two levels' shares
FIGURES_FOLD_DROP_PCT ?= 1.0
FIGURES_TOP_DROP_PCT ?= 2.0
FIGURES_SUPPLY_VOLTS ?= 0.70
FIGURES_IR = $(FIGURES_PYTHON) figures/ir_combined.py --supply $(FIGURES_SUPPLY_VOLTS) \
  --fold-share $(FIGURES_FOLD_DROP_PCT) --top-share $(FIGURES_TOP_DROP_PCT)

.PHONY: ir-combined ir-combined-fails
ir-combined:
	mkdir -p $(FIGURES_BUILD)/ir_combined
	$(FIGURES_IR) --fold-report $(FIGURES_FOLD_REPORT) \
	  --top-drop VDD=$(FIGURES_TOP_DROP_VDD) --top-drop VSS=$(FIGURES_TOP_DROP_VSS) \
	  > $(FIGURES_BUILD)/ir_combined/figures.txt; status=$$?; cat $(FIGURES_BUILD)/ir_combined/figures.txt; exit $$status

# fails on a top drop map without u_fold2, and on a partition report without
# its drop figures
ir-combined-fails:
	mkdir -p $(FIGURES_BROKEN)
	grep -v '^u_fold2,' $(FIGURES_TOP_DROP_VDD) > $(FIGURES_BROKEN)/drop_VDD.csv
	! $(FIGURES_IR) --fold-report $(FIGURES_FOLD_REPORT) \
	  --top-drop VDD=$(FIGURES_BROKEN)/drop_VDD.csv --top-drop VSS=$(FIGURES_TOP_DROP_VSS) \
	  > $(FIGURES_BROKEN)/ir_partition.txt
	grep -q "no drop at u_fold2" $(FIGURES_BROKEN)/ir_partition.txt
	echo '{"checks": {}}' > $(FIGURES_BROKEN)/report.json
	! $(FIGURES_IR) --fold-report $(FIGURES_BROKEN)/report.json \
	  --top-drop VDD=$(FIGURES_TOP_DROP_VDD) --top-drop VSS=$(FIGURES_TOP_DROP_VSS) \
	  > $(FIGURES_BROKEN)/ir_report.txt
	grep -q "no drop figure" $(FIGURES_BROKEN)/ir_report.txt

# development inputs, laid out as sign-off lays out its own
FIGURES_DEVELOPMENT_LEVEL = DEVELOPMENT_CORNERS="SS TT FF" DEVELOPMENT_SDC=constraints/oronsay_vu_func.sdc \
  $(FIGURES_OPENROAD) figures/development_level.tcl

.PHONY: figures-development
figures-development:
	mkdir -p $(FIGURES_BUILD)/development
	DEVELOPMENT_ODB=$(FIGURES_DEVELOPMENT_FOLD_ODB) DEVELOPMENT_OUT=$(FIGURES_BUILD)/development/vu_fold \
	  DEVELOPMENT_LIBS="$(call figures_libs,SS)" DEVELOPMENT_TREE=0 $(FIGURES_DEVELOPMENT_LEVEL) > $(FIGURES_BUILD)/development/vu_fold.log 2>&1
	DEVELOPMENT_ODB=$(FIGURES_DEVELOPMENT_TOP_ODB) DEVELOPMENT_OUT=$(FIGURES_BUILD)/development/oronsay_vu \
	  DEVELOPMENT_LIBS="$(call figures_libs,SS) $(FIGURES_DEVELOPMENT_FOLD_LIB)" DEVELOPMENT_TREE=$(FIGURES_DEVELOPMENT_TOP_TREE) \
	  $(FIGURES_DEVELOPMENT_LEVEL) > $(FIGURES_BUILD)/development/oronsay_vu.log 2>&1

# power of each level by unit and by class, from sign-off's instance table
FIGURES_POWER = $(PYTHON) figures/power_table.py
FIGURES_FOLD_SIGNOFF ?= $(BUILD_DIR)/signoff/vu_fold
FIGURES_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/oronsay_vu

.PHONY: power-table power-table-fails
power-table:
	mkdir -p $(FIGURES_BUILD)/power
	$(FIGURES_POWER) $(FIGURES_FOLD_SIGNOFF) --level vu_fold --limits signoff/vu_fold.limits.toml \
	  --json $(FIGURES_BUILD)/power/vu_fold.json
	$(FIGURES_POWER) $(FIGURES_TOP_SIGNOFF) --level oronsay_vu --limits signoff/oronsay_vu.limits.toml \
	  --fold $(FIGURES_FOLD_SIGNOFF) --json $(FIGURES_BUILD)/power/oronsay_vu.json

# fails on an instance table cut short, which no longer adds up to sign-off's
# figure, and on a missing table
power-table-fails:
	mkdir -p $(FIGURES_BROKEN)/power/power
	head -n 20000 $(FIGURES_FOLD_SIGNOFF)/power/instances.tsv > $(FIGURES_BROKEN)/power/power/instances.tsv
	cp $(FIGURES_FOLD_SIGNOFF)/report.json $(FIGURES_BROKEN)/power/
	! $(FIGURES_POWER) $(FIGURES_BROKEN)/power --level vu_fold --limits signoff/vu_fold.limits.toml \
	  > $(FIGURES_BROKEN)/power_cut.txt
	grep -q "the instances add up to" $(FIGURES_BROKEN)/power_cut.txt
	rm $(FIGURES_BROKEN)/power/power/instances.tsv
	! $(FIGURES_POWER) $(FIGURES_BROKEN)/power --level vu_fold --limits signoff/vu_fold.limits.toml \
	  > $(FIGURES_BROKEN)/power_missing.txt
	grep -q "instances.tsv is missing" $(FIGURES_BROKEN)/power_missing.txt
