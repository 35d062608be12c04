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

![vu_fold routed](runs/images/vu_fold_route_r4.png)

`vu_fold` routed (runs `vu_fold-r4` and `vu_fold-r5`, which gave the same
layout): resampler (green), FFT (yellow) with its delay-line register files
on the north edge, scorer (cyan) and the spectrum buffer's two register
files on the east edge (magenta).

![oronsay_vu routed](runs/images/oronsay_vu_route_r4.png)

The top routed (run `oronsay_vu-r4`): the four partitions along the north
edge, the strip below them with the cube banks at its centre.

## Status

The design is **not signed off**. Both levels are routed to GDS, and the
top's GDS holds the routed partition. `signoff run signoff/vu_fold.toml`
ends in SIGNOFF FAIL on the static drop alone (`vu_fold-r5`); the top's
sign-off, run with drc left out while other checks fail, ends in SIGNOFF
FAIL on seven checks (`oronsay_vu-r4`). `signoff/pending` lists every miss
with its figure. The RTL is frozen (below).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| RTL coverage, lines and branches | 90 % | 100 % and 100 % (with listed exclusions) | sign-off `coverage`, `vu_fold-r5`, `5441eee` |
| Throughput | 128 cycles a bin | 128 cycles a bin | bench `test=workload` in sign-off, `vu_fold-r5` |
| Last window read to first east word | 200 cycles | 179 cycles, worst of 12 runs, on the RTL and with the partition's netlists | sign-off `bench` and `gatesim`, `vu_fold-r5` |
| Scan shift through every chain of the top, partitions' netlists included | every chain, its length and polarity | 9 chains pass (3,178 to 3,183 flops, ring chain 89) | `make scan-sim` on the sign-off netlists of `vu_fold-r5` and `oronsay_vu-r4` |
| Bank read to resampler input register | 4 cycles, equal in all partitions | 4 cycles in each of the four (netlist probe) | `make window-probe` on the netlists of `vu_fold-r5` and `oronsay_vu-r3` |
| Partition setup and hold | 0 ps at every corner | setup +0.35 ps (func SS), hold +0.7 ps (FF) | `vu_fold-r5`, `5441eee` |
| Top setup and hold | 0 ps at every corner | setup +47.7 ps, hold -13.6 ps at FF (35 endpoints) | `oronsay_vu-r4`, `45ac0fd` |
| Flat timing, both levels | 0 ps | setup +4.0 ps at SS, hold -7.0 ps at SS and -13.6 ps at FF; E1 to E2 hold -11.8 ps at FF | `make flat-timing`, `vu_fold-r5` with `oronsay_vu-r4` |
| Clock skew, all core-clock sinks of both levels | 100 ps | 275.5 ps at SS; partition alone 46.7 ps, top alone 151.8 ps | `make clock-figures` on `vu_fold-r5` with `oronsay_vu-r4`; sign-off of both |
| Insertion delay | 600 ps | 253.2 to 585.0 ps at SS over all sinks | `make clock-figures` on `vu_fold-r5` with `oronsay_vu-r4` |
| Partition clock-port latency | stated 275 / 205 / 164 ps (SS / TT / FF), met within 20 ps | 250.4 / 186.6 / 150.0 ps with an ideal edge: SS misses by 24.6 ps | `vu_fold-r5` |
| Hold buffers | 8 % of cell area (partition), 10 % (top) | 1.82 % (partition), 7.49 % (top) | `make layout-figures` on `vu_fold-r5` and `oronsay_vu-r4` |
| SLVT share of cells | 28 % | 21.3 % (partition), 10.4 % (top) | `make layout-figures` on `vu_fold-r5` and `oronsay_vu-r4` |
| Static IR drop | 1.0 % partition, 2.0 % top | partition 2.89 % VDD, 3.34 % VSS; top 1.64 % | sign-off `ir`, `vu_fold-r5`, `oronsay_vu-r4` |
| Partition size | about 30,000 cells | 61,068 cells at synthesis, TAPS = 2 | `vu_fold-r5` |
| Partition outline at 54 % | about 1.3 : 1 | 118.368 x 153.360 um die (1.30 : 1), 55.5 % utilisation (sign-off) | `vu_fold-r5` |
| Top outline | about 1.6 : 1 | 531.792 x 335.880 um (1.58 : 1) | `oronsay_vu-r4` |

The partition is about twice the planned size at the smallest resampler
(two taps). The split 8 x 8 partial products of the FFT's complex
multipliers and of the resampler account for most of it.

### RTL freeze

The RTL is frozen at commit `0f7f131`, the last change to `rtl/` and
`models/`, which every run of this table was built from. From here on an
RTL change needs a reason from a report, a review or a failing test. One
such reason stands: the top's gate-level simulation from random starts
fails an assertion of `vu_spectrum_buffer` before the partitions' reset has
reached them (`oronsay_vu-r3`, `oronsay_vu-r4`).

### Open items

- the partition's static drop at its FFT register files (2.89 % and
  3.34 % against 1 %), which needs a supply mesh over them
- the stated clock-port latency at SS (24.6 ps over the 20 ps allowed)
- at the top: hold at FF on the window path and the distribution
  registers' scan inputs (-13.6 ps), clock slew at TT (132.5 ps against
  60 ps), port-register skew (63.9 ps against 41.7 ps), the skew over both
  levels, the input share of the partition budget that the channel takes
  (up to 90 ps over 333.3 ps), `scan_en` without a buffer tree (88 ns of
  slew), gate-level simulation, and the partitions' scan inputs in equiv
  and rtl
- the top's drc has not been run: it is left out while other checks fail
- the flat timing script finds no path out of the partitions in mode
  shift, because OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1; sign-off times those registers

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
| `make vu_fold-eco` | `vu_fold` on to its clock tree, routing, GDS and the threshold-voltage ECO |
| `make oronsay_vu` | the top's partition views, synthesis, floorplan, placement, clock tree, routing, assembled GDS, picture and drop estimate |
| `make signoff` | both levels, then `signoff run` on each |
| `make flat-timing clock-figures layout-figures ir-combined` | the project's own figures across both levels (`doc/figures.rst`) |
| `make scan-sim xstate-sim window-probe` | the netlist simulations (`doc/netsim.rst`) |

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
| `figures/` | flat timing, clock, layout and drop figures |
| `sim/` | scan shift, four-state and window-latency simulations of the netlists |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface manual, design review |
| `runs/` | the run table, run records and layout pictures |
