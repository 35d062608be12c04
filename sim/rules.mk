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
