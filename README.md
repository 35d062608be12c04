# Oronsay-VU

Oronsay-VU is the range-migration-aware velocity unfolder of an imaging
radar SoC. It takes corner-turned range-FFT samples from the cube DMA,
stores them in eight cube banks, and replays each range bin as a window of
eight neighbouring bins to four identical partitions (`vu_fold`), one per
fold hypothesis (-1, 0, +1, +2). Each partition straightens the range walk
of its fold with a two-tap fractional-delay resampler, takes a 128-point
Doppler FFT and scores the spectrum by its sum of fourth powers of
magnitude. The top sends the spectrum with the highest score east to the
CFAR detector, one range bin every 128 cycles of the 1.2 GHz core clock.
The design is SystemVerilog, implemented on ASAP7 with ORFS synthesis and
the project's own Tcl stages.

![vu_fold after global placement](runs/images/vu_fold_place_r3.png)

`vu_fold` after global placement (run `vu_fold-r3`): resampler (green),
FFT (yellow) with its delay-line macros on the north edge, scorer (cyan)
and the spectrum buffer's two macros on the east edge (magenta).

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed. Clock trees, routing and GDS have not been built yet, so the
clock and drop targets below are still unmeasured. No full sign-off run
has been made, so `signoff/pending` holds no rows yet. What is open is
listed below and in the run records under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| RTL coverage, lines and branches | 90 % | 100 % and 100 % (with listed exclusions) | sign-off `coverage`, `function-r1` |
| Throughput | 128 cycles a bin | 128 cycles a bin | bench `test=workload`, RTL, `0f7f131` |
| Last window read to first east word | 200 cycles | 179 cycles (worst of 12 runs) | bench, RTL, `0f7f131` |
| Bank read to resampler input register | 4 cycles, equal in all partitions | 4 cycles by design (E0 to E4) | netlist probe not run yet |
| Partition setup WNS at SS after placement | within 5 % of 833.3 ps | -22.9 ps (TNS -369 ps) | `vu_fold-r3`, `c84ab36` |
| Top setup WNS at SS after placement | within 5 % of 833.3 ps | -12.3 ps (TNS -58 ps) | `oronsay_vu-r2`, `2c76cf4` |
| Clock skew, all core-clock sinks | 100 ps | not measured (no clock tree) | |
| Insertion delay | 600 ps | not measured | |
| Partition clock-port latency | stated, met within 20 ps | not stated yet | |
| Hold buffers | 8 % of cell area (partition), 10 % (top) | not measured | |
| SLVT share of cells | 28 % | 21.8 % (partition, placed) | `vu_fold-r3` |
| Static IR drop | 3 % a rail (1.0 % partition, 2.0 % top) | top only, 1.47 % VDD, 1.81 % VSS (estimate, placed top, planned power) | `oronsay_vu-r2` |
| Partition size | about 30,000 cells | 61,068 cells at synthesis, TAPS = 2 | `vu_fold-r3` |
| Top outline | about 1.6 : 1 | 531.8 x 335.9 um (1.58 : 1) | `oronsay_vu-r2` |

The partition is about twice the planned size at the smallest resampler
(two taps). The split 8 x 8 partial products of the FFT's complex
multipliers (about 10,000 cells each) and of the resampler (16,600 cells)
account for most of it. The specification's size table records the figure.

Open items:

- clock trees, routing, GDS, the partition's views and the full sign-off
  of both levels, with flat timing, skew, insertion, clock-port latency,
  hold buffers and combined drop
- a scan shift simulation through every chain, a four-state simulation
  after reset and a netlist probe of the window latency
- the remaining worst paths: the fan-out of the second FFT multiplier's
  twiddle register (-22.9 ps) and the skid buffer's round trip to the cube
  writer (-12.3 ps)
- the top's global placement stopped at an overflow of 0.118 against 0.1
- mutant survivors in the scorer, which need a case with near-equal scores
  of two folds (`runs/function-r1.rst`)
- the top flow redoes its stages on file dates, the partition flow on
  content

## Tools

The project needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Only a run of `signoff` that ends
in SIGNOFF PASS at every level counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's checks, `signoff --only lock,design,bench,coverage,mutants` at both levels, `vu_fold` and then the top through global placement with the floorplan and scan check, and `signoff --early` on both placed levels |
| `make model` | regenerates the resampler and twiddle tables and the test vectors (committed) |
| `make vu_fold-place` | `vu_fold` from RTL through global placement, with its report and picture |
| `make oronsay_vu` | the top's partition views, synthesis, floorplan, placement, timing and drop estimate |

`build/` is where every run writes. It is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | simulation models of the register-file macros |
| `tb/` | the top-level self-checking testbench |
| `model/` | the bit-accurate reference model and the generators of tables and vectors |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow settings and Tcl stages, per level |
| `scripts/` | scan stitching and the floorplan check |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface manual, design review |
| `runs/` | the run table, run records and layout pictures |
