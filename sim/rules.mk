# netlist simulations of the top with its four partitions

BUILD_DIR ?= build
PYTHON ?= python3
NETSIM_DIR := $(BUILD_DIR)/netsim

FOLD_NETLIST ?= $(BUILD_DIR)/signoff/vu_fold/layout/final.v
TOP_NETLIST ?= $(BUILD_DIR)/signoff/oronsay_vu/layout/final.v
FOLD_CHAINS ?= $(BUILD_DIR)/vu_fold/place/scan_chains.rpt
TOP_CHAINS ?= $(addprefix $(BUILD_DIR)/oronsay_vu/reports/asap7/oronsay_vu/base/,scan_chains.rpt scan_chains_ring.rpt)
CELL_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MACROS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv
NETSIM_IVERILOG := iverilog -g2012

# the runs that must fail call the main runs again, in the makefile that make read first
NETSIM_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: netsim scan-sim scan-sim-fails xstate-sim xstate-sim-rtl xstate-sim-netlist xstate-sim-fails \
  window-probe window-probe-fails
netsim: scan-sim xstate-sim window-probe

# scan shift through the nine chains of the top
SCAN_DIR ?= $(NETSIM_DIR)/scan

scan-sim:
	mkdir -p $(SCAN_DIR)
	$(PYTHON) sim/cell_models.py --kit $(CELL_LIBRARY) --netlist $(TOP_NETLIST) $(FOLD_NETLIST) \
	  --model $(NETSIM_MACROS) --out $(SCAN_DIR)/cells.v
	$(PYTHON) sim/scan_chains.py --top-report $(TOP_CHAINS) --block-report $(FOLD_CHAINS) --cycles \
	  > $(SCAN_DIR)/cycles
	$(NETSIM_IVERILOG) -s scan_tb -o $(SCAN_DIR)/scan.vvp sim/scan_tb.sv $(SCAN_DIR)/cells.v \
	  $(NETSIM_MACROS) $(FOLD_NETLIST) $(TOP_NETLIST)
	vvp -n $(SCAN_DIR)/scan.vvp +cycles=$$(cat $(SCAN_DIR)/cycles) +trace=$(SCAN_DIR)/trace.txt \
	  > $(SCAN_DIR)/scan.log
	$(PYTHON) sim/scan_chains.py --top-report $(TOP_CHAINS) --block-report $(FOLD_CHAINS) \
	  --trace $(SCAN_DIR)/trace.txt > $(SCAN_DIR)/chains.txt; status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status

# The check fails on a partition netlist that skips one flop of chain 3 and
# on a missing netlist.
scan-sim-fails:
	mkdir -p $(NETSIM_DIR)/scan_fault
	$(PYTHON) sim/netlist_fault.py bypass --netlist $(FOLD_NETLIST) --report $(FOLD_CHAINS) \
	  --chain 3 --position 100 --out $(NETSIM_DIR)/scan_fault/vu_fold.v
	! $(NETSIM_MAKE) scan-sim FOLD_NETLIST=$(NETSIM_DIR)/scan_fault/vu_fold.v \
	  SCAN_DIR=$(NETSIM_DIR)/scan_fault > $(NETSIM_DIR)/scan_fault/make.log 2>&1
	grep "FAIL scan: chain 3 expected" $(NETSIM_DIR)/scan_fault/make.log
	! $(NETSIM_MAKE) scan-sim FOLD_NETLIST=$(NETSIM_DIR)/scan_fault/absent.v \
	  SCAN_DIR=$(NETSIM_DIR)/scan_absent > $(NETSIM_DIR)/scan_fault/absent.log 2>&1
	grep "FAIL cell models: .*absent.v is missing" $(NETSIM_DIR)/scan_fault/absent.log

# four-state run after reset, on the RTL and on the netlists
XSTATE_DIR ?= $(NETSIM_DIR)/xstate
XSTATE_RTL ?= $(wildcard rtl/*.sv)
XSTATE_ARGS ?=
XSTATE_NETLIST_EDGES ?= 1300

xstate-sim: xstate-sim-rtl xstate-sim-netlist

# Icarus does not take the spectrum buffer's two concurrent assertions, so
# they are left out of this run.
xstate-sim-rtl:
	mkdir -p $(XSTATE_DIR)
	$(NETSIM_IVERILOG) -gsupported-assertions -I sim '-DGATE_LIST="xstate_gates.svh"' -s xstate_tb \
	  -o $(XSTATE_DIR)/rtl.vvp sim/xstate_tb.sv $(XSTATE_RTL) $(NETSIM_MACROS)
	vvp -n $(XSTATE_DIR)/rtl.vvp $(XSTATE_ARGS) > $(XSTATE_DIR)/rtl.log
	cat $(XSTATE_DIR)/rtl.log
	grep -q "^PASS xstate" $(XSTATE_DIR)/rtl.log

# The netlist run ends at edge 1300, ahead of the first term that reaches a
# scorer. From there on the gates of the accumulator compute Q & ~Q from a
# register that the RTL leaves unreset, which the four-state cell models give
# as unknown although it is 0, and the unknown spreads to east_valid.
xstate-sim-netlist:
	mkdir -p $(XSTATE_DIR)
	$(PYTHON) sim/cell_models.py --kit $(CELL_LIBRARY) --netlist $(TOP_NETLIST) $(FOLD_NETLIST) \
	  --model $(NETSIM_MACROS) --out $(XSTATE_DIR)/cells.v
	$(PYTHON) sim/probe_nets.py gates --top $(TOP_NETLIST) --fold $(FOLD_NETLIST) \
	  --out $(XSTATE_DIR)/netlist_gates.svh
	$(NETSIM_IVERILOG) -I $(XSTATE_DIR) '-DGATE_LIST="netlist_gates.svh"' -s xstate_tb \
	  -o $(XSTATE_DIR)/netlist.vvp sim/xstate_tb.sv $(XSTATE_DIR)/cells.v $(NETSIM_MACROS) \
	  $(FOLD_NETLIST) $(TOP_NETLIST)
	vvp -n $(XSTATE_DIR)/netlist.vvp +last_edge=$(XSTATE_NETLIST_EDGES) $(XSTATE_ARGS) > $(XSTATE_DIR)/netlist.log
	cat $(XSTATE_DIR)/netlist.log
	grep -q "^PASS xstate" $(XSTATE_DIR)/netlist.log

# The check fails on an RTL copy whose partitions leave the reset out of
# the resampler and FFT clock-gate enables, on a partition netlist whose
# resampler clock-gate enable has lost its reset term, and on RTL and netlist
# runs in which rst_n is never asserted.
xstate-sim-fails:
	mkdir -p $(NETSIM_DIR)/xstate_fault
	sed -e 's/(~reset_n | valid_e3 | resample_busy)/(valid_e3 | resample_busy)/' \
	  -e 's/(~reset_n | sample_valid | fft_valid/(sample_valid | fft_valid/' \
	  rtl/vu_fold.sv > $(NETSIM_DIR)/xstate_fault/vu_fold.sv
	test $$(diff rtl/vu_fold.sv $(NETSIM_DIR)/xstate_fault/vu_fold.sv | grep -c '^>') -eq 2
	! $(NETSIM_MAKE) xstate-sim-rtl XSTATE_DIR=$(NETSIM_DIR)/xstate_fault \
	  XSTATE_RTL="$(filter-out rtl/vu_fold.sv,$(XSTATE_RTL)) $(NETSIM_DIR)/xstate_fault/vu_fold.sv" \
	  > $(NETSIM_DIR)/xstate_fault/gates.log 2>&1
	grep "FAIL xstate: .*u_resample_gate" $(NETSIM_DIR)/xstate_fault/gates.log
	! $(NETSIM_MAKE) xstate-sim-rtl XSTATE_DIR=$(NETSIM_DIR)/xstate_no_reset \
	  XSTATE_ARGS=+no_reset > $(NETSIM_DIR)/xstate_fault/no_reset.log 2>&1
	grep "FAIL xstate: .*west_ready" $(NETSIM_DIR)/xstate_fault/no_reset.log
	$(PYTHON) sim/netlist_fault.py unreset --netlist $(FOLD_NETLIST) --gates u_resample_gate.u_icg \
	  --out $(NETSIM_DIR)/xstate_fault/vu_fold.v
	! $(NETSIM_MAKE) xstate-sim-netlist XSTATE_DIR=$(NETSIM_DIR)/xstate_fault_netlist \
	  FOLD_NETLIST=$(NETSIM_DIR)/xstate_fault/vu_fold.v > $(NETSIM_DIR)/xstate_fault/netlist_gate.log 2>&1
	grep "FAIL xstate: .*u_resample_gate" $(NETSIM_DIR)/xstate_fault/netlist_gate.log
	! $(NETSIM_MAKE) xstate-sim-netlist XSTATE_DIR=$(NETSIM_DIR)/xstate_no_reset_netlist \
	  XSTATE_ARGS=+no_reset > $(NETSIM_DIR)/xstate_fault/netlist_no_reset.log 2>&1
	grep "FAIL xstate: .*west_ready" $(NETSIM_DIR)/xstate_fault/netlist_no_reset.log

# cycles from the cube bank read (E0) to the resampler input register (E4)
WINDOW_DIR ?= $(NETSIM_DIR)/window
WINDOW_BOUND ?= 4

window-probe:
	mkdir -p $(WINDOW_DIR)
	$(PYTHON) sim/cell_models.py --kit $(CELL_LIBRARY) --netlist $(TOP_NETLIST) $(FOLD_NETLIST) \
	  --model $(NETSIM_MACROS) --out $(WINDOW_DIR)/cells.v
	$(PYTHON) sim/probe_nets.py window --top $(TOP_NETLIST) --fold $(FOLD_NETLIST) \
	  --out $(WINDOW_DIR)/window_probe.svh
	$(NETSIM_IVERILOG) -I $(WINDOW_DIR) -s window_tb -o $(WINDOW_DIR)/window.vvp sim/window_tb.sv \
	  $(WINDOW_DIR)/cells.v $(NETSIM_MACROS) $(FOLD_NETLIST) $(TOP_NETLIST)
	vvp -n $(WINDOW_DIR)/window.vvp +bound=$(WINDOW_BOUND) > $(WINDOW_DIR)/window.log
	cat $(WINDOW_DIR)/window.log
	grep -q "^PASS window probe" $(WINDOW_DIR)/window.log

# The probe fails against a bound of 3 cycles, on a top netlist with one more
# register in front of lane 3 of u_fold2, and on a partition netlist that
# lacks one of the probed flip-flops.
window-probe-fails:
	mkdir -p $(NETSIM_DIR)/window_fault
	! $(NETSIM_MAKE) window-probe WINDOW_BOUND=3 WINDOW_DIR=$(NETSIM_DIR)/window_bound \
	  > $(NETSIM_DIR)/window_fault/bound.log 2>&1
	grep "FAIL window probe: u_fold0: 4 cycles from E0 to E4, the bound is 3" $(NETSIM_DIR)/window_fault/bound.log
	$(PYTHON) sim/netlist_fault.py late --netlist $(TOP_NETLIST) --instance u_fold2 --port win_data \
	  --bits 96:127 --out $(NETSIM_DIR)/window_fault/oronsay_vu.v
	! $(NETSIM_MAKE) window-probe TOP_NETLIST=$(NETSIM_DIR)/window_fault/oronsay_vu.v \
	  WINDOW_DIR=$(NETSIM_DIR)/window_late > $(NETSIM_DIR)/window_fault/late.log 2>&1
	grep "FAIL window probe: u_fold2 takes 5 cycles" $(NETSIM_DIR)/window_fault/late.log
	sed 's/tap_e4\[7\]/tap_e4_7/' $(FOLD_NETLIST) > $(NETSIM_DIR)/window_fault/vu_fold.v
	! $(PYTHON) sim/probe_nets.py window --top $(TOP_NETLIST) --fold $(NETSIM_DIR)/window_fault/vu_fold.v \
	  --out $(NETSIM_DIR)/window_fault/window_probe.svh > $(NETSIM_DIR)/window_fault/renamed.log 2>&1
	grep "FAIL probe nets: 0 instances of the E4 flip-flop tap_e4\[7\]" $(NETSIM_DIR)/window_fault/renamed.log

# rising edges of every gated clock in the workload, against the rule of each
# gate, on the RTL and on the netlists
GATE_EDGES_DIR ?= $(BUILD_DIR)/gate_edges
GATE_EDGES_RTL ?= $(wildcard rtl/*.sv)
GATE_EDGES_CASE ?= tests/cases/workload

.PHONY: gate-edges gate-edges-rtl gate-edges-netlist gate-edges-fails
gate-edges: gate-edges-rtl gate-edges-netlist

# Verilator runs the RTL, which Icarus cannot take from the register delay
# line (continuous assignments to the elements of one packed array).
gate-edges-rtl:
	mkdir -p $(GATE_EDGES_DIR)/rtl
	$(PYTHON) sim/gate_edges.py --out $(GATE_EDGES_DIR)/rtl/probes.svh
	verilator --binary --timing -Wno-fatal -j 3 --top-module gate_edges_tb -I$(GATE_EDGES_DIR)/rtl \
	  '-DGATE_PROBES="probes.svh"' --Mdir $(GATE_EDGES_DIR)/rtl/obj sim/gate_edges_tb.sv $(GATE_EDGES_RTL) \
	  $(NETSIM_MACROS) > $(GATE_EDGES_DIR)/rtl/build.log 2>&1 || { tail -20 $(GATE_EDGES_DIR)/rtl/build.log; exit 1; }
	$(GATE_EDGES_DIR)/rtl/obj/Vgate_edges_tb +case=$(GATE_EDGES_CASE) > $(GATE_EDGES_DIR)/rtl/rtl.log
	cat $(GATE_EDGES_DIR)/rtl/rtl.log
	grep -q "^PASS gate edges" $(GATE_EDGES_DIR)/rtl/rtl.log

# Every flop and latch of the cell models starts at 0 here, and so does every
# entry of the FFT delay-line macros. The scorer keeps unreset registers whose
# unknown start the four-state models would carry into the scores (see the
# four-state run). The delay lines read their macros before the first frame
# has written them, into words that leave as invalid, but the netlist forms
# the sign bit of stage 3's feedback as A & ~A of such a word, which
# four-state gates give as unknown. The cube banks and the spectrum buffer
# keep their unknown start, since no reader may use them before a write.
gate-edges-netlist:
	mkdir -p $(GATE_EDGES_DIR)/netlist
	$(PYTHON) sim/cell_models.py --kit $(CELL_LIBRARY) --netlist $(TOP_NETLIST) $(FOLD_NETLIST) \
	  --model $(NETSIM_MACROS) --out $(GATE_EDGES_DIR)/netlist/cells.v
	# a primitive takes its initial statement after every declaration
	awk '/^primitive/ { held = 0 } /^[ \t]*reg q;/ { held = 1 } /^[ \t]*table/ && held { print "\tinitial q = 1'"'"'b0;"; held = 0 } { print }' \
	  $(GATE_EDGES_DIR)/netlist/cells.v > $(GATE_EDGES_DIR)/netlist/cells_initial.v
	mv $(GATE_EDGES_DIR)/netlist/cells_initial.v $(GATE_EDGES_DIR)/netlist/cells.v
	test $$(grep -c "initial q = 1'b0;" $(GATE_EDGES_DIR)/netlist/cells.v) -gt 0
	for macro in fakeregfile_64x64 fakeregfile_32x46; do \
	  sed '/^  logic .* memory \[0:[0-9]*\];$$/a\  initial for (int address = 0; address < $$size(memory); address++) memory[address] = 0;' \
	    models/$$macro.sv > $(GATE_EDGES_DIR)/netlist/$$macro.sv || exit 1; \
	done
	test $$(cat $(GATE_EDGES_DIR)/netlist/fakeregfile_64x64.sv $(GATE_EDGES_DIR)/netlist/fakeregfile_32x46.sv \
	  | grep -c "^  initial for") -eq 2
	$(PYTHON) sim/gate_edges.py --top $(TOP_NETLIST) --fold $(FOLD_NETLIST) \
	  --out $(GATE_EDGES_DIR)/netlist/probes.svh
	$(NETSIM_IVERILOG) -I $(GATE_EDGES_DIR)/netlist '-DGATE_PROBES="probes.svh"' -s gate_edges_tb \
	  -o $(GATE_EDGES_DIR)/netlist/netlist.vvp sim/gate_edges_tb.sv $(GATE_EDGES_DIR)/netlist/cells.v \
	  models/fakeregfile_128x64.sv $(GATE_EDGES_DIR)/netlist/fakeregfile_64x64.sv \
	  $(GATE_EDGES_DIR)/netlist/fakeregfile_32x46.sv $(FOLD_NETLIST) $(TOP_NETLIST)
	vvp -n $(GATE_EDGES_DIR)/netlist/netlist.vvp +case=$(GATE_EDGES_CASE) > $(GATE_EDGES_DIR)/netlist/netlist.log
	cat $(GATE_EDGES_DIR)/netlist/netlist.log
	grep -q "^PASS gate edges" $(GATE_EDGES_DIR)/netlist/netlist.log

# register activity of the workload on the RTL, per unit of u_fold1 and of the
# top; ACTIVITY_TREE holds rtl, tb, tests, designs and models of the RTL measured
ACTIVITY_TREE ?= .
ACTIVITY_DIR ?= $(BUILD_DIR)/activity

.PHONY: activity activity-fails
activity:
	mkdir -p $(ACTIVITY_DIR)
	$(PYTHON) sim/activity.py --tree $(ACTIVITY_TREE) --out $(ACTIVITY_DIR) > $(ACTIVITY_DIR)/activity.log; \
	  status=$$?; cat $(ACTIVITY_DIR)/activity.log; exit $$status
	for level in partition top; do \
	  $(PYTHON) sim/activity.py --rst $(ACTIVITY_DIR)/$${level}_groups.tsv > $(ACTIVITY_DIR)/$${level}_groups.rst \
	    || exit 1; \
	done

# The measurement fails on a register list that names a register the trace
# does not hold, and on one whose register has a clock the trace does not hold.
activity-fails: activity
	mkdir -p $(ACTIVITY_DIR)/fault
	sed 's/^u_fold1\.fft_frames\t/u_fold1.fft_count\t/' $(ACTIVITY_DIR)/registers.list \
	  > $(ACTIVITY_DIR)/fault/register.list
	test $$(diff $(ACTIVITY_DIR)/registers.list $(ACTIVITY_DIR)/fault/register.list | grep -c '^>') -eq 1
	! $(PYTHON) sim/activity.py --registers $(ACTIVITY_DIR)/fault/register.list \
	  --trace $(ACTIVITY_DIR)/registers.trace --out $(ACTIVITY_DIR)/fault > $(ACTIVITY_DIR)/fault/register.log 2>&1
	grep "FAIL activity: register u_fold1.fft_count is not in the trace" \
	  $(ACTIVITY_DIR)/fault/register.log
	sed 's/^\(u_fold1\.fft_frames\t.*\t\)u_fold1\.clk\t/\1u_fold1.fast_clk\t/' $(ACTIVITY_DIR)/registers.list \
	  > $(ACTIVITY_DIR)/fault/clock.list
	test $$(diff $(ACTIVITY_DIR)/registers.list $(ACTIVITY_DIR)/fault/clock.list | grep -c '^>') -eq 1
	! $(PYTHON) sim/activity.py --registers $(ACTIVITY_DIR)/fault/clock.list \
	  --trace $(ACTIVITY_DIR)/registers.trace --out $(ACTIVITY_DIR)/fault > $(ACTIVITY_DIR)/fault/clock.log 2>&1
	grep "FAIL activity: clock u_fold1.fast_clk of register u_fold1.fft_frames is not in the trace" \
	  $(ACTIVITY_DIR)/fault/clock.log

# The test fails on RTL copies with the FFT gate and the scorer gate of the
# partition held open, with row 2 of the 8-deep delay line held open, and on
# missing netlists.
GATE_EDGES_FAULT := $(GATE_EDGES_DIR)/fault

gate-edges-fails:
	mkdir -p $(GATE_EDGES_FAULT)/fft $(GATE_EDGES_FAULT)/score $(GATE_EDGES_FAULT)/total $(GATE_EDGES_FAULT)/row
	sed 's/assign fft_enable = ~reset_n | sample_valid | fft_valid | (fft_frames != 2.d0);/assign fft_enable = 1'"'"'b1;/' \
	  rtl/vu_fold.sv > $(GATE_EDGES_FAULT)/fft/vu_fold.sv
	test $$(diff rtl/vu_fold.sv $(GATE_EDGES_FAULT)/fft/vu_fold.sv | grep -c '^>') -eq 1
	! $(NETSIM_MAKE) gate-edges-rtl GATE_EDGES_DIR=$(GATE_EDGES_FAULT)/fft \
	  GATE_EDGES_RTL="$(filter-out rtl/vu_fold.sv,$(GATE_EDGES_RTL)) $(GATE_EDGES_FAULT)/fft/vu_fold.sv" \
	  > $(GATE_EDGES_FAULT)/fft.log 2>&1
	grep "^gate u_fold0.u_fft_gate: .*FAIL" $(GATE_EDGES_FAULT)/fft.log
	sed 's/\.enable      (score_enable)/.enable      (1'"'"'b1)/' rtl/vu_fold.sv > $(GATE_EDGES_FAULT)/score/vu_fold.sv
	test $$(diff rtl/vu_fold.sv $(GATE_EDGES_FAULT)/score/vu_fold.sv | grep -c '^>') -eq 1
	! $(NETSIM_MAKE) gate-edges-rtl GATE_EDGES_DIR=$(GATE_EDGES_FAULT)/score \
	  GATE_EDGES_RTL="$(filter-out rtl/vu_fold.sv,$(GATE_EDGES_RTL)) $(GATE_EDGES_FAULT)/score/vu_fold.sv" \
	  > $(GATE_EDGES_FAULT)/score.log 2>&1
	grep "^gate u_fold0.u_score_gate: .*FAIL" $(GATE_EDGES_FAULT)/score.log
	sed 's/(clk_enable \& (~rst_n | settle_step | settling\[SETTLE\] | exponent_valid))/(clk_enable)/' \
	  rtl/vu_scorer.sv > $(GATE_EDGES_FAULT)/total/vu_scorer.sv
	test $$(diff rtl/vu_scorer.sv $(GATE_EDGES_FAULT)/total/vu_scorer.sv | grep -c '^>') -eq 1
	! $(NETSIM_MAKE) gate-edges-rtl GATE_EDGES_DIR=$(GATE_EDGES_FAULT)/total \
	  GATE_EDGES_RTL="$(filter-out rtl/vu_scorer.sv,$(GATE_EDGES_RTL)) $(GATE_EDGES_FAULT)/total/vu_scorer.sv" \
	  > $(GATE_EDGES_FAULT)/total.log 2>&1
	grep "^gate u_fold0.u_scorer.u_total_gate: .*FAIL" $(GATE_EDGES_FAULT)/total.log
	sed 's/(~rst_n | row_select\[row\])/(~rst_n | row_select[row] | (DEPTH == 8 \&\& row == 2))/' \
	  rtl/vu_fft_register_delay.sv > $(GATE_EDGES_FAULT)/row/vu_fft_register_delay.sv
	test $$(diff rtl/vu_fft_register_delay.sv $(GATE_EDGES_FAULT)/row/vu_fft_register_delay.sv | grep -c '^>') -eq 1
	! $(NETSIM_MAKE) gate-edges-rtl GATE_EDGES_DIR=$(GATE_EDGES_FAULT)/row \
	  GATE_EDGES_RTL="$(filter-out rtl/vu_fft_register_delay.sv,$(GATE_EDGES_RTL)) $(GATE_EDGES_FAULT)/row/vu_fft_register_delay.sv" \
	  > $(GATE_EDGES_FAULT)/row.log 2>&1
	grep "^gate u_fold0.u_fft.u_stage4.g_register.u_delay.g_ring.g_row\[2\].u_row_gate: .*FAIL" $(GATE_EDGES_FAULT)/row.log
	! $(NETSIM_MAKE) gate-edges-netlist GATE_EDGES_DIR=$(GATE_EDGES_FAULT)/absent \
	  TOP_NETLIST=$(GATE_EDGES_FAULT)/absent_top.v FOLD_NETLIST=$(GATE_EDGES_FAULT)/absent_fold.v \
	  > $(GATE_EDGES_FAULT)/absent.log 2>&1
	grep "FAIL cell models: .*absent_top.v is missing" $(GATE_EDGES_FAULT)/absent.log
