VIEWS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
VIEWS_OUT ?= build/views
VIEWS_FOLD_OUT = $(VIEWS_OUT)/vu_fold
VIEWS_TOP_OUT = $(VIEWS_OUT)/oronsay_vu
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_PYTHON ?= python3
VIEWS_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
VIEWS_THREADS ?= 3
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_RUN = $(VIEWS_PYTHON) figures/run.py

# routed databases and layouts of both levels
VIEWS_FOLD_ODB ?= build/vu_fold/eco/6_eco.odb
VIEWS_FOLD_GDS ?= build/vu_fold/eco/6_eco.gds
VIEWS_TOP_ODB ?= build/oronsay_vu/eco/6_eco.odb
VIEWS_TOP_GDS ?= build/oronsay_vu/eco/6_eco.gds
VIEWS_INPUTS = $(VIEWS_FOLD_ODB) $(VIEWS_FOLD_GDS) $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS) \
  constraints/vu_fold_func.sdc constraints/vu_fold_shift.sdc \
  constraints/oronsay_vu_func.sdc constraints/oronsay_vu_shift.sdc

# the partition's stated clock-port latency (ps) and port budgets, from the
# specification's Partition timing section; they change with its statement
VIEWS_FOLD_LATENCY_SS ?= 213
VIEWS_FOLD_LATENCY_TT ?= 167
VIEWS_FOLD_LATENCY_FF ?= 144
VIEWS_FOLD_LATENCY_TOLERANCE ?= 20
VIEWS_FOLD_BUDGET_FUNC ?= 333.3
VIEWS_FOLD_BUDGET_SHIFT ?= 4000
# the top's port budgets, as its constraints apply them
VIEWS_TOP_BUDGET_WEST ?= 350
VIEWS_TOP_BUDGET_EAST ?= 420
VIEWS_TOP_BUDGET_SLOW ?= 4000
VIEWS_BUDGET_MIN ?= 0

# the kit's views in three flavours and the register files
VIEWS_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_LEFS = $(VIEWS_TECH_LEF) \
  $(foreach vt,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_PLATFORM)/lef/$(macro).lef)
views_libs = $(foreach vt,LVT RVT SLVT, \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: views views-inputs views-fold views-top views-readback views-fails
# one step after the other, also under make -j
views:
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-inputs
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-fold
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-top
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-readback

views-inputs:
	for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: input $$file is missing"; exit 1; }; \
	done

# partition: netlist and parasitics, then its abstract and one Liberty a
# corner from the flow's own script, then the budgets
views-fold:
	rm -rf $(VIEWS_FOLD_OUT) $(VIEWS_WORK)/vu_fold
	mkdir -p $(VIEWS_FOLD_OUT) $(VIEWS_WORK)/vu_fold
	VIEWS_ODB=$(VIEWS_FOLD_ODB) VIEWS_SPEF=$(VIEWS_WORK)/vu_fold/vu_fold.spef VIEWS_NETLIST=$(VIEWS_FOLD_OUT)/vu_fold.v \
	  $(VIEWS_OPENROAD) flow/views/extract.tcl > $(VIEWS_WORK)/vu_fold/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/vu_fold/extract.log; exit 1; }
	for corner in slow:SS typical:TT fast:FF; do \
	  ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_ODB=$(VIEWS_FOLD_ODB) ABSTRACT_SDC=constraints/vu_fold_func.sdc \
	  ABSTRACT_SPEF=$(VIEWS_WORK)/vu_fold/vu_fold.spef ABSTRACT_DIR=$(VIEWS_WORK)/vu_fold ABSTRACT_PROPAGATED=1 \
	  ABSTRACT_LEFS="$(VIEWS_LEFS)" ABSTRACT_LIBS="$(call views_libs,$${corner##*:})" \
	  $(VIEWS_OPENROAD) flow/oronsay_vu/abstract.tcl > $(VIEWS_WORK)/vu_fold/model_$${corner##*:}.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/vu_fold/model_$${corner##*:}.log; exit 1; }; \
	  mv $(VIEWS_WORK)/vu_fold/vu_fold_$${corner%%:*}.lib $(VIEWS_FOLD_OUT)/vu_fold_$${corner##*:}.lib || exit 1; \
	  cp $(VIEWS_WORK)/vu_fold/vu_fold.spef $(VIEWS_FOLD_OUT)/vu_fold_$${corner##*:}.spef || exit 1; \
	done
	mv $(VIEWS_WORK)/vu_fold/vu_fold.lef $(VIEWS_FOLD_OUT)/vu_fold.lef
	cp constraints/vu_fold_func.sdc constraints/vu_fold_shift.sdc $(VIEWS_FOLD_OUT)/
	$(VIEWS_PYTHON) flow/views/budgets.py vu_fold --out $(VIEWS_FOLD_OUT)/vu_fold_budgets.sdc \
	  --latency SS=$(VIEWS_FOLD_LATENCY_SS) TT=$(VIEWS_FOLD_LATENCY_TT) FF=$(VIEWS_FOLD_LATENCY_FF) \
	  --tolerance $(VIEWS_FOLD_LATENCY_TOLERANCE) \
	  --budget func=$(VIEWS_FOLD_BUDGET_FUNC) shift=$(VIEWS_FOLD_BUDGET_SHIFT) --min $(VIEWS_BUDGET_MIN) \
	  --liberty $(foreach corner,SS TT FF,$(VIEWS_FOLD_OUT)/vu_fold_$(corner).lib)

# top: the same, on the partition's new Liberty, and the assembled GDS as
# the flow merged it
views-top:
	rm -rf $(VIEWS_TOP_OUT) $(VIEWS_WORK)/oronsay_vu
	mkdir -p $(VIEWS_TOP_OUT) $(VIEWS_WORK)/oronsay_vu
	VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_SPEF=$(VIEWS_WORK)/oronsay_vu/oronsay_vu.spef VIEWS_NETLIST=$(VIEWS_TOP_OUT)/oronsay_vu.v \
	  $(VIEWS_OPENROAD) flow/views/extract.tcl > $(VIEWS_WORK)/oronsay_vu/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/oronsay_vu/extract.log; exit 1; }
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_SDC=constraints/oronsay_vu_func.sdc \
	  VIEWS_SPEF=$(VIEWS_WORK)/oronsay_vu/oronsay_vu.spef VIEWS_WORK=$(VIEWS_WORK)/oronsay_vu \
	  VIEWS_LIB=$(VIEWS_TOP_OUT)/oronsay_vu_$$corner.lib VIEWS_LATENCY=$(VIEWS_WORK)/oronsay_vu/latency_$$corner.txt \
	  VIEWS_LEF=$$(test $$corner = SS && echo $(VIEWS_TOP_OUT)/oronsay_vu.lef) \
	  VIEWS_LIBS="$(call views_libs,$${corner}) $(VIEWS_FOLD_OUT)/vu_fold_$${corner}.lib" \
	  $(VIEWS_OPENROAD) flow/views/top_model.tcl > $(VIEWS_WORK)/oronsay_vu/model_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/oronsay_vu/model_$$corner.log; exit 1; }; \
	  cp $(VIEWS_WORK)/oronsay_vu/oronsay_vu.spef $(VIEWS_TOP_OUT)/oronsay_vu_$$corner.spef || exit 1; \
	done
	cp $(VIEWS_TOP_GDS) $(VIEWS_TOP_OUT)/oronsay_vu.gds
	cp constraints/oronsay_vu_func.sdc constraints/oronsay_vu_shift.sdc $(VIEWS_TOP_OUT)/
	$(VIEWS_PYTHON) flow/views/budgets.py oronsay_vu --out $(VIEWS_TOP_OUT)/oronsay_vu_budgets.sdc \
	  --measured $(foreach corner,SS TT FF,$(VIEWS_WORK)/oronsay_vu/latency_$(corner).txt) \
	  --budget west=$(VIEWS_TOP_BUDGET_WEST) east=$(VIEWS_TOP_BUDGET_EAST) slow=$(VIEWS_TOP_BUDGET_SLOW) \
	  --min $(VIEWS_BUDGET_MIN) \
	  --liberty $(foreach corner,SS TT FF,$(VIEWS_TOP_OUT)/oronsay_vu_$(corner).lib)

# read-back: each view once, in the tool that reads it
VIEWS_READBACK = $(VIEWS_WORK)/readback
views_model_env = READBACK_LEVEL=$(1) READBACK_KIT_LEFS="$(VIEWS_LEFS)" READBACK_LEF=$(2) \
  READBACK_KIT_LIBS_SS="$(call views_libs,SS)" READBACK_KIT_LIBS_TT="$(call views_libs,TT)" \
  READBACK_KIT_LIBS_FF="$(call views_libs,FF)" READBACK_MODEL_SS=$(3)_SS.lib READBACK_MODEL_TT=$(3)_TT.lib \
  READBACK_MODEL_FF=$(3)_FF.lib READBACK_SDC=$(3)_func.sdc READBACK_BUDGETS=$(3)_budgets.sdc \
  READBACK_WORK=$(VIEWS_READBACK)
views_netlist_env = READBACK_LEVEL=$(1) READBACK_NETLIST=$(2).v READBACK_SDC=$(2)_shift.sdc \
  READBACK_LIBS_SS="$(call views_libs,SS) $(3)" READBACK_LIBS_TT="$(call views_libs,TT) $(4)" \
  READBACK_LIBS_FF="$(call views_libs,FF) $(5)" \
  READBACK_SPEF_SS=$(2)_SS.spef READBACK_SPEF_TT=$(2)_TT.spef READBACK_SPEF_FF=$(2)_FF.spef
VIEWS_GDS_ENV = READBACK_GDS=$(VIEWS_TOP_OUT)/oronsay_vu.gds READBACK_FOLD_GDS=$(VIEWS_FOLD_GDS)

views-readback:
	rm -rf $(VIEWS_READBACK)
	mkdir -p $(VIEWS_READBACK)
	$(call views_model_env,vu_fold,$(VIEWS_FOLD_OUT)/vu_fold.lef,$(VIEWS_FOLD_OUT)/vu_fold) \
	  $(VIEWS_RUN) --out $(VIEWS_READBACK)/vu_fold_model -- $(VIEWS_OPENROAD) flow/views/readback_model.tcl
	$(call views_model_env,oronsay_vu,$(VIEWS_TOP_OUT)/oronsay_vu.lef,$(VIEWS_TOP_OUT)/oronsay_vu) \
	  $(VIEWS_RUN) --out $(VIEWS_READBACK)/oronsay_vu_model -- $(VIEWS_OPENROAD) flow/views/readback_model.tcl
	$(call views_netlist_env,vu_fold,$(VIEWS_FOLD_OUT)/vu_fold) \
	  $(VIEWS_RUN) --out $(VIEWS_READBACK)/vu_fold_netlist -- $(VIEWS_STA) flow/views/readback_netlist.tcl
	$(call views_netlist_env,oronsay_vu,$(VIEWS_TOP_OUT)/oronsay_vu,$(VIEWS_FOLD_OUT)/vu_fold_SS.lib,$(VIEWS_FOLD_OUT)/vu_fold_TT.lib,$(VIEWS_FOLD_OUT)/vu_fold_FF.lib) \
	  $(VIEWS_RUN) --out $(VIEWS_READBACK)/oronsay_vu_netlist -- $(VIEWS_STA) flow/views/readback_netlist.tcl
	$(VIEWS_GDS_ENV) $(VIEWS_RUN) --out $(VIEWS_READBACK)/gds -- $(VIEWS_KLAYOUT_PYTHON) flow/views/readback_gds.py
	cat $(foreach part,vu_fold_model oronsay_vu_model vu_fold_netlist oronsay_vu_netlist gds,$(VIEWS_READBACK)/$(part)/figures.txt) \
	  > $(VIEWS_OUT)/readback.txt

# fails on a truncated abstract, on an assembled GDS without the partition,
# on a Liberty view that is absent, and on a fast model that holds the slow
# corner's delays
VIEWS_BROKEN = $(VIEWS_WORK)/broken
views-fails:
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN)
	test -s $(VIEWS_FOLD_OUT)/vu_fold.lef
	head -c $$(( $$(stat -c %s $(VIEWS_FOLD_OUT)/vu_fold.lef) / 2 )) $(VIEWS_FOLD_OUT)/vu_fold.lef > $(VIEWS_BROKEN)/vu_fold.lef
	! $(call views_model_env,vu_fold,$(VIEWS_BROKEN)/vu_fold.lef,$(VIEWS_FOLD_OUT)/vu_fold) \
	  $(VIEWS_RUN) --out $(VIEWS_BROKEN)/lef -- $(VIEWS_OPENROAD) flow/views/readback_model.tcl > $(VIEWS_BROKEN)/lef.txt
	grep -q "CHECK FAIL input $(VIEWS_BROKEN)/vu_fold.lef cannot be read" $(VIEWS_BROKEN)/lef.txt
	$(VIEWS_KLAYOUT_PYTHON) flow/views/drop_cell.py $(VIEWS_TOP_OUT)/oronsay_vu.gds $(VIEWS_BROKEN)/oronsay_vu.gds vu_fold
	! READBACK_GDS=$(VIEWS_BROKEN)/oronsay_vu.gds READBACK_FOLD_GDS=$(VIEWS_FOLD_GDS) \
	  $(VIEWS_RUN) --out $(VIEWS_BROKEN)/gds -- $(VIEWS_KLAYOUT_PYTHON) flow/views/readback_gds.py > $(VIEWS_BROKEN)/gds.txt
	grep -q "CHECK FAIL input $(VIEWS_BROKEN)/oronsay_vu.gds holds no cell vu_fold" $(VIEWS_BROKEN)/gds.txt
	! $(call views_model_env,oronsay_vu,$(VIEWS_TOP_OUT)/oronsay_vu.lef,$(VIEWS_TOP_OUT)/oronsay_vu) \
	  READBACK_MODEL_TT=$(VIEWS_BROKEN)/absent.lib \
	  $(VIEWS_RUN) --out $(VIEWS_BROKEN)/absent -- $(VIEWS_OPENROAD) flow/views/readback_model.tcl > $(VIEWS_BROKEN)/absent.txt
	grep -q "CHECK FAIL input no file $(VIEWS_BROKEN)/absent.lib" $(VIEWS_BROKEN)/absent.txt
	sed '1s/^library (vu_fold_slow)/library (vu_fold_fast)/' $(VIEWS_FOLD_OUT)/vu_fold_SS.lib > $(VIEWS_BROKEN)/vu_fold_FF.lib
	! $(call views_model_env,vu_fold,$(VIEWS_FOLD_OUT)/vu_fold.lef,$(VIEWS_FOLD_OUT)/vu_fold) \
	  READBACK_MODEL_FF=$(VIEWS_BROKEN)/vu_fold_FF.lib \
	  $(VIEWS_RUN) --out $(VIEWS_BROKEN)/slow_fast -- $(VIEWS_OPENROAD) flow/views/readback_model.tcl > $(VIEWS_BROKEN)/slow_fast.txt
	grep -q "CHECK FAIL corner_order_vu_fold" $(VIEWS_BROKEN)/slow_fast.txt

# hold buffers of each level by path class, at the corner where hold is
# worst; the top sees its partitions through their new Liberty
HOLD_OUT ?= $(VIEWS_OUT)/hold_account
HOLD_FOLD_ODB ?= $(VIEWS_FOLD_ODB)
HOLD_TOP_ODB ?= $(VIEWS_TOP_ODB)
HOLD_CORNER ?= FF
HOLD_TOP_FOLD_LIB ?= $(VIEWS_FOLD_OUT)/vu_fold_$(HOLD_CORNER).lib
HOLD_LIMIT_FOLD_PCT ?= 8
HOLD_LIMIT_TOP_PCT ?= 10
hold_fold_env = HOLD_LEVEL=vu_fold HOLD_ODB=$(1) HOLD_SDC=constraints/vu_fold_func.sdc \
  HOLD_LIMIT_PCT=$(2) HOLD_LIBS="$(call views_libs,$(HOLD_CORNER))"
hold_top_env = HOLD_LEVEL=oronsay_vu HOLD_ODB=$(1) HOLD_SDC=constraints/oronsay_vu_func.sdc \
  HOLD_LIMIT_PCT=$(2) HOLD_LIBS="$(call views_libs,$(HOLD_CORNER)) $(HOLD_TOP_FOLD_LIB)"

.PHONY: hold-account hold-account-fails
hold-account:
	status=0; \
	$(call hold_fold_env,$(HOLD_FOLD_ODB),$(HOLD_LIMIT_FOLD_PCT)) \
	  $(VIEWS_RUN) --out $(HOLD_OUT)/vu_fold -- $(VIEWS_OPENROAD) figures/hold_account.tcl || status=1; \
	$(call hold_top_env,$(HOLD_TOP_ODB),$(HOLD_LIMIT_TOP_PCT)) \
	  $(VIEWS_RUN) --out $(HOLD_OUT)/oronsay_vu -- $(VIEWS_OPENROAD) figures/hold_account.tcl || status=1; \
	exit $$status

# fails on the partition's database given as the top's, on a limit below the
# partition's share and on an absent database
HOLD_BROKEN = $(HOLD_OUT)/broken
hold-account-fails:
	mkdir -p $(HOLD_BROKEN)
	! $(call hold_top_env,$(HOLD_FOLD_ODB),$(HOLD_LIMIT_TOP_PCT)) \
	  $(VIEWS_RUN) --out $(HOLD_BROKEN)/swapped -- $(VIEWS_OPENROAD) figures/hold_account.tcl > $(HOLD_BROKEN)/swapped.txt
	grep -q "CHECK FAIL input $(HOLD_FOLD_ODB) holds vu_fold, not oronsay_vu" $(HOLD_BROKEN)/swapped.txt
	! $(call hold_fold_env,$(HOLD_FOLD_ODB),0.5) \
	  $(VIEWS_RUN) --out $(HOLD_BROKEN)/limit -- $(VIEWS_OPENROAD) figures/hold_account.tcl > $(HOLD_BROKEN)/limit.txt
	grep -q "CHECK FAIL hold_buffer_share_vu_fold" $(HOLD_BROKEN)/limit.txt
	! $(call hold_fold_env,$(HOLD_BROKEN)/absent.odb,$(HOLD_LIMIT_FOLD_PCT)) \
	  $(VIEWS_RUN) --out $(HOLD_BROKEN)/absent -- $(VIEWS_OPENROAD) figures/hold_account.tcl > $(HOLD_BROKEN)/absent.txt
	grep -q "CHECK FAIL input no file $(HOLD_BROKEN)/absent.odb" $(HOLD_BROKEN)/absent.txt
