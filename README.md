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

Release 1.1 (commit `2f6e0a4`, layouts `vu_fold-r7` and `oronsay_vu-r9`)
is the last release that is **signed off** at both levels with every own
check passing.

Main carries the power changes of doc/power.rst and three repairs of the
top's RTL: a framing error raised after an update's read-back is no longer
cleared by it, a beam cut short by an early `west_first` leaves without
waiting for later beams, and the ring reset is asserted and released at
`ring_clk` edges (specification, sections Configuration ring, Cube writer
and window reader, Resets). The partition ends in **SIGNOFF PASS** on
`vu_fold-r11` (runs/vu_fold-r11.rst). The top's latest layout,
`oronsay_vu-r12` (commit `9c7c3f9`, runs/oronsay_vu-r12.rst), puts the
top's clock gates on SLVT cells and lets the mouths' registers follow
their partitions after routing. Every own check passes on it, and
sign-off fails one item: the clock slew at TT is 64.1 ps on one leaf of
the window reader against 60 ps. That item stands in signoff/pending, so
main is not a release. `oronsay_vu-r11` (commit `e40acee`) was signed off
but failed two own checks. The figures below come from `vu_fold-r11` with
`oronsay_vu-r12`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 128 cycles a bin | 128 cycles a bin | sign-off `bench` (`test=workload`), `oronsay_vu-r12` |
| Output latency, last window read to first east word | 200 cycles | 179 cycles | sign-off `bench` and `gatesim`, `oronsay_vu-r12` |
| Window path, bank read to resampler input | 4 cycles, equal in every partition | 4 cycles in every partition, on the netlists | `make window-probe`, `vu_fold-r11` with `oronsay_vu-r12` |
| RTL coverage, lines and branches | 90 % | 100 % and 100 % (with listed exclusions) | sign-off `coverage`, `vu_fold-r11` and `oronsay_vu-r12` |
| Partition power | at most 56.0 mW | 55.95 mW | sign-off `power`, `vu_fold-r11` |
| Block power | at most 332.0 mW | 331.68 mW (partitions at 55.95 mW) | sign-off `power`, `oronsay_vu-r12` |
| Partition setup and hold | 0 ps at every corner | setup +8.5 ps (func SS), hold +2.4 ps (FF) | sign-off, `vu_fold-r11` |
| Top setup and hold | 0 ps at every corner | setup +66.7 ps (func SS), hold +1.1 ps (FF) | sign-off, `oronsay_vu-r12` |
| Flat setup and hold, both modes | 0 ps | setup +13.1 ps (func SS), hold +1.1 ps (FF) | `make flat-timing`, `vu_fold-r11` with `oronsay_vu-r12` |
| Partition input budget, flat | by 333.3 ps after the mean, not before it | window inputs +5.2 to +15.8 ps after the mean at FF; latest input 322.0 ps after it at SS (`u_fold2`) | `make flat-timing`, `vu_fold-r11` with `oronsay_vu-r12` |
| Clock skew over both levels | 100 ps | 77.6 / 71.8 / 69.5 ps at SS / TT / FF | `make clock-figures`, `vu_fold-r11` with `oronsay_vu-r12` |
| Insertion delay | 600 ps | at most 540.7 ps (SS) | `make clock-figures`, `vu_fold-r11` with `oronsay_vu-r12` |
| Partitions' mean arrivals | within 10 ps | 3.4 / 3.0 / 3.7 ps apart | `make clock-figures`, `vu_fold-r11` with `oronsay_vu-r12` |
| Partition clock-port latency | stated 213 / 167 / 144 ps, met within 20 ps | 213.1 / 167.0 / 143.6 ps alone, 214.6 to 215.0 / 168.2 to 168.5 / 144.8 to 145.1 ps in flat timing | `make vu_fold-latency`, `vu_fold-r11`, and `make clock-figures` with `oronsay_vu-r12` |
| E2 against its partition's mean | 0 within 20 ps | +4.3 to +17.8 ps (SS), +0.2 to +4.1 ps (TT), -9.2 to +2.3 ps (FF) | `make clock-figures`, `vu_fold-r11` with `oronsay_vu-r12` |
| Clock slew at TT | 60 ps | partition 49.9 ps, top **64.1 ps** (missed on 14 pins of one reader leaf) | sign-off `clocks`, `vu_fold-r11` and `oronsay_vu-r12` |
| Port registers from the mean | 41.7 ps | partition 29.1 ps, top 17.7 ps | sign-off `clocks`, `vu_fold-r11` and `oronsay_vu-r12` |
| Hold buffers | 8 % of cell area in the partition, 10 % at the top | partition 3.50 %, top 4.12 % | `make hold-account`, `vu_fold-r11` with `oronsay_vu-r12` |
| SLVT cells | 28 % of cells | partition 22.9 %, top 13.9 % | `make layout-figures`, `vu_fold-r11` with `oronsay_vu-r12` |
| Static IR drop | 3.0 % a rail, split as 1.0 % in a partition and 2.0 % at the top | partition 0.66 % on VDD and 0.51 % on VSS, top 1.01 % and 1.62 %, combined at most 1.14 % on VDD and 1.36 % on VSS, at TT with 0.70 V at 16 um bumps of each rail on a 34.56 um lattice (25.92 um over the banks), the bump map that the integration notes require of the SoC, since the requirements give none | sign-off `ir`, `vu_fold-r11` and `oronsay_vu-r12`, and `make ir-combined` on both |
| Partition outline | 17,970 to 18,335 um2 | 18,152.9 um2 (118.368 x 153.360 um) | sign-off, `vu_fold-r11` |
| Top outline | 176,830 to 180,400 um2 | 178,618 um2 (531.792 x 335.880 um) | sign-off, `oronsay_vu-r12` |
| Partition size | about 30,000 cells (estimate) | 61,201 cells at synthesis, TAPS = 2 | sign-off, `vu_fold-r11` |
| Top's own size | about 12,000 cells (estimate) | 11,026 cells at synthesis | sign-off, `oronsay_vu-r12` |

The partition is about twice its estimate at the smallest resampler (two
taps), because its complex multipliers and resampler are built from
registered 8 x 8 partial products (specification, section Size).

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

Three repairs of the top's RTL followed, each with a testbench run that
fails on the RTL before it (commit `20cc0b3`): an update's clear bit acts
only where the same update reads the framing error back as 1
(`test=clear_race`), an early `west_first` rewrites the cut beam's last
tails so that its windows leave on the cut (`test=cut`), and `ring_rst_n`
enters a plain two-flop synchroniser of `ring_clk` (`test=ring_reset_edge`,
commit `9a7d47b`). `oronsay_vu-r11` is the first layout with them.

### Open items

- Sign-off's `clocks` fails on `oronsay_vu-r12`: 14 window registers of
  the reader on one leaf (`clknet_leaf_6_u_reader/window_clk`, a BUFx16f
  SLVT driving 30 registers over 34 x 4 um) see 64.1 ps of clock slew at
  TT against 60 ps. The next worst leaf reads 46 ps in the ECO's timing.
  The router took this leaf 11 um up on M3 and 20 um along M2 to reach
  its western registers. The leaf lies under the 45 um at which the leaf
  split acts, and a threshold-voltage swap cannot mend it, so the fix is a
  change to the tree (a split by slew or by sink count) or a routed ECO,
  and a new top run. A routed split on this database was not carried to
  sign-off, because the detailed router took every tile again (about 23
  minutes an iteration). The same pin read 59.7 ps in `oronsay_vu-r11`. The item
  stands in signoff/pending.
- The E2 registers of `u_fold2` meet their partition's mean within 17.8 ps
  at SS and 9.2 ps at FF only after the ECO's follow. At the clock-tree
  stage they are on time at SS and 11.4 ps early at FF, because their
  delay chain adds more at SS, relative to FF, in place than its masters do
  at the group trunk where their steps are measured.
- The gate-edge test's netlist part starts the FFT delay-line register
  files at 0 and `rst_n` low (doc/netsim.rst, Clock-gate edges). It passes
  on the netlists of `vu_fold-r11` with `oronsay_vu-r11` and with
  `oronsay_vu-r12` (6,144 east words, 159 gates). Its RTL part runs in CI. It catches sign-off's
  surviving partition mutants 11 (FFT gate held open) and 97 and 100
  (score gate held open after reset), rebuilt as RTL patches; the top's
  survivor 19 (east gate enable) is not caught, since all four partitions
  raise their spectrum valid on the same edges.
- The ECO's common pass (flow/common/vt_eco.tcl) never finds a flop whose
  name holds a bus index. The top's ECO has its own flop pass; the
  partition's ECO, whose layout is signed off, is left as it is.
- `oronsay_vu-r11` and `oronsay_vu-r12` were built in the working tree,
  not in a clean clone, and the partition's stages were kept from
  `b2dca14` by their content stamps
  (same partition inputs). One run from an empty `build/` at one commit was
  not made. The same holds for release 1.1 (`340109d` and `56a79a0`).
- The framing error is a single sticky bit, so an error found while it is
  already set, between an update's read-back and its clear, is cleared
  with the one that the update read back (interface manual, Ordering and
  collisions). An update taken in the two `ring_clk` edges after
  `ring_rst_n` falls loses its read-back, and its clear still acts.
- The testbench's cut runs never put a cut at the edge that decides a
  slot (the next beam's first sample taken exactly 6 edges before E0 of
  chirp 0), so the cut's timing rule is held by the bench's bookkeeping
  but not probed at its boundary. The bench's ring model takes an update
  within about 3.5 `ring_clk` periods of the one before as held, and
  stops on a clearing update between that and 12 periods, where the
  outcome depends on the handshake's timing.
- The `west_ready` and `east_valid` gate registers sample the core reset
  synchroniser's output, which falls without a clock, so a fall inside
  their setup window can leave a port output undecided for that cycle.
- The partition's clock skew is 51.9 ps (`vu_fold-r11`) against the 30 ps
  aimed for; no sign-off or own limit binds it.
- The balance cannot meet SS and FF together more closely with buffers
  alone: every delay master measured adds 1.47 to 2.01 times as much at SS
  as at FF, against 1.49 for the partitions' latency
  (`runs/oronsay_vu-r9.rst`).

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
