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

![vu_fold routed](runs/images/vu_fold_route_r7.png)

`vu_fold` routed (run `vu_fold-r7`): resampler (green), FFT (yellow) with
its delay-line register files on the north edge, scorer (cyan) and the
spectrum buffer's two register files on the east edge (magenta).

![oronsay_vu groups](runs/images/oronsay_vu_groups_r9.png)

The top (run `oronsay_vu-r9`): the four partitions along the north edge,
the cube banks at the centre of the band below them, and the clock tree's
sink groups (banks green, window reader yellow, distribution registers
cyan, capture registers magenta, skid red, selector dark green, writer
purple).

## Status

Release 1.1 (commit `2f6e0a4`) is **signed off** at both levels, and
every own check passes, on the layouts `vu_fold-r7` and `oronsay_vu-r9`,
whose routed netlists `make signoff` at that commit rebuilt with equal MD5.
The figures below come from these runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 128 cycles a bin | 128 cycles a bin | sign-off `bench` (`test=workload`), `oronsay_vu-r9` |
| Output latency, last window read to first east word | 200 cycles | 179 cycles | sign-off `bench` and `gatesim`, `oronsay_vu-r9` |
| Window path, bank read to resampler input | 4 cycles, equal in every partition | 4 cycles in every partition, on the netlists | `make window-probe`, `vu_fold-r7` with `oronsay_vu-r9` |
| RTL coverage, lines and branches | 90 % | 100 % and 100 % (with listed exclusions) | sign-off `coverage`, `function-r2`, and passed in release 1.1 |
| Partition setup and hold | 0 ps at every corner | setup +15.2 ps (func SS), hold +0.7 ps (FF) | sign-off, `vu_fold-r7` |
| Top setup and hold | 0 ps at every corner | setup +29.3 ps (func SS), hold +5.2 ps (FF) | sign-off, `oronsay_vu-r9` |
| Flat setup and hold, both modes | 0 ps | setup +15.2 ps (func SS), hold +2.2 ps (FF), shift +657.0 / +2.2 ps | `make flat-timing`, `vu_fold-r7` with `oronsay_vu-r9` |
| Partition input budget, flat | by 333.3 ps after the mean, not before it | +28.3 ps to spare at SS, +1.2 ps at FF (worst over all input pins, `rst_n` included) | `make flat-timing`, `vu_fold-r7` with `oronsay_vu-r9` |
| Clock skew over both levels | 100 ps | 56.7 / 46.8 / 49.6 ps at SS / TT / FF | `make clock-figures`, `vu_fold-r7` with `oronsay_vu-r9` |
| Insertion delay | 600 ps | at most 534.5 ps (SS) | `make clock-figures`, `vu_fold-r7` with `oronsay_vu-r9` |
| Partitions' mean arrivals | within 10 ps | 4.0 / 2.6 / 4.5 ps apart | `make clock-figures`, `vu_fold-r7` with `oronsay_vu-r9` |
| Partition clock-port latency | stated 213 / 167 / 143 ps, met within 20 ps | 213.9 / 167.4 / 143.6 ps alone, within 3 ps of the statement in flat timing | `make vu_fold-latency`, `vu_fold-r7`, and `make clock-figures` with `oronsay_vu-r9` |
| E2 against its partition's mean | 0 within 20 ps | -10.8 to +19.0 ps (SS), -11.8 to +3.1 ps (TT), -11.7 to -3.2 ps (FF) | `make clock-figures`, `vu_fold-r7` with `oronsay_vu-r9` |
| Clock slew at TT | 60 ps | partition 21.8 ps, top 50.4 ps | sign-off `clocks`, `vu_fold-r7` and `oronsay_vu-r9` |
| Port registers from the mean | 41.7 ps | partition 25.8 ps, top 18.7 ps | sign-off `clocks`, `vu_fold-r7` and `oronsay_vu-r9` |
| Hold buffers | 8 % of cell area in the partition, 10 % at the top | partition 2.19 %, top 4.72 % | `make hold-account`, `vu_fold-r7` with `oronsay_vu-r9` |
| SLVT cells | 28 % of cells | partition 22.2 %, top 14.5 % | `make layout-figures`, `vu_fold-r7` with `oronsay_vu-r9` |
| Static IR drop | 3.0 % a rail, split as 1.0 % in a partition and 2.0 % at the top | partition 0.84 % on each rail, top 0.98 % on VDD and 1.18 % on VSS, combined at most 1.36 % on VDD and 1.76 % on VSS, at TT with 0.70 V at 16 um bumps of each rail on a 34.56 um lattice (25.92 um over the banks), the bump map that the integration notes require of the SoC, since the requirements give none | sign-off `ir`, `vu_fold-r7` and `oronsay_vu-r9`, and `make ir-combined` on both |
| Partition outline | 17,970 to 18,335 um2 | 18,152.9 um2 (118.368 x 153.360 um) | sign-off, `vu_fold-r7` |
| Top outline | 176,830 to 180,400 um2 | 178,618 um2 (531.792 x 335.880 um) | sign-off, `oronsay_vu-r9` |
| Partition size | about 30,000 cells (estimate) | 61,068 cells at synthesis, TAPS = 2 | sign-off, `vu_fold-r7` |
| Top's own size | about 12,000 cells (estimate) | 10,448 cells at synthesis | sign-off, `oronsay_vu-r9` |

The partition is about twice its estimate at the smallest resampler (two
taps), because its complex multipliers and resampler are built from
registered 8 x 8 partial products (specification, section Size).

Main has moved on since: it carries power changes toward release 1.2
(doc/power.rst), which are not signed off. The partition with all of them,
`vu_fold-r11` (scorer total gate), draws 55.95 mW in sign-off's power
check (release 1.1: 60.01 mW; logic 26.94 to 22.89 mW, 15.0 %), with
setup +8.5 ps and hold +2.4 ps. The top `oronsay_vu-r10`, built on the
partition before it (`vu_fold-r10`, 56.18 mW) with the delay balance by
power, draws 332.45 mW, its own logic 14.97 mW against release 1.1's
16.25 mW; it fails sign-off's clock slew by 1.2 ps at one leaf of the
reader (runs/oronsay_vu-r10.rst). A rebuild of `2f6e0a4` in a work tree
from an empty `build/` on a new machine gave `vu_fold-r7`'s `6_eco.v` and
`oronsay_vu-r9`'s `4_cts.odb` with equal MD5, and sign-off's power of that
partition 60.01 mW.

### RTL changes after the freeze

The RTL was frozen at commit `0f7f131`. Three changes followed, each for a
failing check: the assertions of `vu_spectrum_buffer` judge nothing
before the first reset has acted (top `gatesim` failed at time 0 from random
starts, `oronsay_vu-r4`; it passes on `oronsay_vu-r5` and `oronsay_vu-r8`), and the top's RTL
connects the partitions' scan chains (top `equiv` and `rtl` failed on the
partitions' `scan_in` pins, `oronsay_vu-r4`; both pass on `oronsay_vu-r5`
and `oronsay_vu-r8`), and each partition's second reset stage is a copy of
its own in the window distributor at its channel mouth (commit `0adff90`:
the own check `make flat-timing` failed on `rst_n`, which one register
beside the banks brought to `u_fold0`, `u_fold1` and `u_fold3` 402.0,
336.7 and 342.6 ps after their mean clock against the 333.3 ps budget,
`oronsay_vu-r8` and the release run).

The power changes after release 1.1, each with the power table's row and
the run that measured it (doc/power.rst): the FFT's delay lines of 16, 8
and 4 words became register rings with a clock gate per row (delay lines
2.34 to 1.10 mW, `vu_fold-r8`), the row gates moved to the free clock
with the FFT gate's enable in theirs (clock-port latency, `vu_fold-r8`
against `vu_fold-r9`), the ring pointer returns to one hot by itself
(design review PR-3), and the spectrum register in front of the selector
is clocked only for the winning fold (captures at the selector 0.24 to
0.08 mW, `oronsay_vu-r10`), and the scorer's total, exponent and score
word take a clock gate of their own (56.18 to 55.95 mW, `vu_fold-r10`
against `vu_fold-r11`).

### Open items

- Release 1.2 has not been built. The partition's target (at most
  56.0 mW) is met by `vu_fold-r11` (55.95 mW, the third routed
  change after `vu_fold-r8` and `vu_fold-r9`), whose full sign-off and own checks have
  not run. The block's target (at most 332.0 mW) is not yet shown: the only
  top on the new RTL, `oronsay_vu-r10`, counts its partitions at
  `vu_fold-r10`'s 56.18 mW and reads 332.45 mW; its own logic gives
  1.28 mW of the 1 mW asked. A top on `vu_fold-r11`'s views, whose stated
  latency is 8 ps later at SS, has not been built.
- `oronsay_vu-r10` fails sign-off's clock slew at TT by 1.2 ps on
  `clknet_leaf_9_u_reader/window_clk` (18 loads over 85 um). The leaf split
  passes over nets that also feed a clock inverter, and this leaf feeds a
  `CKINVDCx10`. The mouths' dense distribution leaves, which set release
  1.1's worst slew (50.4 ps), read 48.3 ps there. The balance's pair order
  no longer shapes the tree: the order and its reverse give the same
  `4_cts.odb` (review row PR-14). The 8 ps of room under 60 ps at TT is not
  shown yet.
- `vu_fold-r11`'s port registers lie within 29.1 ps of its mean clock
  arrival against sign-off's 30 ps (`vu_fold-r10`: 24.5 ps), and its
  clock skew rose from 39.3 to 51.9 ps with the scorer's total gate.
- E2 and the window inputs' early margin at FF have not been read on a
  routed top with the new balance (review row PR-13).
- The gate-edge test (`make gate-edges`, own check and on the RTL in CI)
  counts each gated group's clock edges in the workload against its rule
  (specification, Clock gating). It catches sign-off's surviving
  partition mutants 11 (FFT gate held open) and 97 and 100 (score gate held
  open after reset), rebuilt as RTL patches; the top's survivor 19 (east
  gate enable) is not caught, since all four partitions raise their
  spectrum valid on the same edges. Its netlist part has not run yet.
- Release 1.1 ran in two parts in one clean clone: every stage up to the
  top's placement was built from an empty `build/` at `340109d`, and kept
  by its content stamp at `56a79a0`, whose changes touch only the top's
  clock balance. One run from an empty `build/` at `56a79a0` was not made
  (about 3.5 hours).
- The partition's internal skew is 39.2 ps against the 30 ps aimed for
  (`vu_fold-r6` and `vu_fold-r7`); no sign-off or own limit binds it.
- E2 of `u_fold2` at SS lies +19.0 ps from its partition's mean, 1.0 ps
  inside the 20 ps limit. The balance cannot meet SS and FF together more
  closely with buffers alone: every delay master measured adds 1.47 to
  2.01 times as much at SS as at FF, against 1.49 for the partitions'
  latency (`runs/oronsay_vu-r9.rst`).
- The earliest window bit changes 1.2 ps after its partition's mean at FF,
  against a budget of 0.
- The top's flow SDC gives `scan_out` the 6,000 ps that mode shift gives
  the path (commit `98b4151`); `oronsay_vu-r10` is the first top built
  with it, and its flow report after the ECO shows setup +73.5 ps.

## Tools

The project needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Only a run of `signoff` that ends
in SIGNOFF PASS at every level counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` runs its function checks and its flow side by side): the model's checks, `signoff --only lock,design,bench,coverage,mutants` at both levels, `vu_fold` and then the top through global placement with the floorplan and scan check, and `signoff --early` on both placed levels |
| `make model` | regenerates the resampler and twiddle tables and the test vectors (committed) |
| `make vu_fold-place` | `vu_fold` from RTL through global placement, with its report and picture |
| `make vu_fold-eco` | `vu_fold` on to its clock tree, routing, GDS and the threshold-voltage ECO |
| `make oronsay_vu` | the top's partition views, synthesis, floorplan, placement, clock tree, routing, assembled GDS, picture and drop estimate |
| `make signoff` | both levels from RTL: the partition, its clock-port latency (`make vu_fold-latency`), its sign-off beside the top's build, the top's sign-off, then every own check (`make own-checks`); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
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
