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

![oronsay_vu groups](runs/images/oronsay_vu_groups_r8.png)

The top (run `oronsay_vu-r8`): the four partitions along the north edge,
the cube banks at the centre of the band below them, and the clock tree's
sink groups (banks green, window reader yellow, distribution registers
cyan, capture registers magenta, skid red, selector dark green, writer
purple).

## Status

Both levels are **signed off**: `signoff` ends in SIGNOFF PASS at
`vu_fold` and at `oronsay_vu` on commit `f53b854`, the release commit,
whose flow made every figure below. Built from it, `vu_fold-r7` and
`oronsay_vu-r8` are the closure runs, and the release run rebuilt the same
netlists from a clean clone.

- `vu_fold`: **SIGNOFF PASS** (`vu_fold-r7`, `signoff run
  signoff/vu_fold.toml --record`), and `signoff run --release` passes too
  (29 checks).
- `oronsay_vu`: **SIGNOFF PASS** (`oronsay_vu-r8`, `signoff run
  signoff/oronsay_vu.toml --record`), on the `vu_fold-r7` views.
- The project's own checks on the pair: the combined drop, the hold-buffer
  account, the layout figures, the views and their read-back, the scan
  shift, four-state and window-probe simulations pass. Flat timing meets
  setup and hold in both modes but fails on two of the partition's port
  budgets, and the clock figures fail on one E2 offset by 0.1 ps (Open
  items).
- Release 1.0: one `make signoff SIGNOFF_FLAGS=--record` from a clean clone
  of `f53b854` with an empty `build/`, from 16:44 UTC, rebuilt both levels
  to the same netlists as `vu_fold-r7` and `oronsay_vu-r8` and ended in
  **SIGNOFF PASS** at both levels (19:36 UTC), with the same figures
  (`runs/release-1.0.rst`). `signoff run --release` passes at both levels
  (29 and 30 checks). The run took 208 minutes; its own checks fail as
  listed below (flat timing, clock figures) and pass otherwise, so `make
  signoff` exits with a failure. The release commit is `f53b854`,
  tagged `v1.0`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| RTL coverage, lines and branches | 90 % | 100 % and 100 % (with listed exclusions) | sign-off `coverage`, `vu_fold-r7`, `oronsay_vu-r8` |
| Throughput | 128 cycles a bin | 128 cycles a bin | bench `test=workload` in sign-off, `oronsay_vu-r8` |
| Bench output latency | 200 cycles | 179 cycles | sign-off `bench` and `gatesim`, `oronsay_vu-r8` |
| Partition setup and hold | 0 ps at every corner | setup +15.2 ps (func SS), hold +0.7 ps (FF) | sign-off, `vu_fold-r7` |
| Top setup and hold | 0 ps at every corner | setup +40.7 ps (func SS), hold +2.2 ps (FF) | sign-off, `oronsay_vu-r8` |
| Flat setup and hold, both modes | 0 ps | setup +15.2 ps (func SS), hold +2.2 ps (FF), shift +645.8 / +18.4 ps | `make flat-timing`, `vu_fold-r7` with `oronsay_vu-r8` |
| Partition input budget, flat | window by 333.3 ps after the mean, not before it | **miss**: `rst_n` of `u_fold0`, `u_fold1`, `u_fold3` at 402.0, 336.7, 342.6 ps (SS); window bits of `u_fold0`, `u_fold2`, `u_fold3` 3.0 to 5.4 ps before the mean (FF) | as above |
| Clock skew over both levels | 100 ps | 77.0 / 67.6 / 63.0 ps at SS / TT / FF | `make clock-figures`, `vu_fold-r7` with `oronsay_vu-r8` |
| Insertion delay | 600 ps | at most 537.0 ps (SS) | as above |
| Partitions' mean arrivals | within 10 ps | 4.2 / 2.1 / 4.6 ps apart | as above |
| Partition clock-port latency | stated 213 / 167 / 143 ps, within 20 ps | 215.4 to 215.8 / 168.4 to 168.8 / 144.6 to 145.0 ps in flat timing; 213.9 / 167.4 / 143.6 ps alone | as above; `make vu_fold-latency` |
| E2 against its partition's mean | 0 within 20 ps | -16.1 to +0.5 ps (SS), -17.4 to -6.6 ps (TT), -20.1 to -11.1 ps (FF): **miss by 0.1 ps** in `u_fold2` at FF | `make clock-figures` |
| Clock slew at TT | 60 ps | partition 21.8 ps, top 55.7 ps | sign-off `clocks`, `vu_fold-r7`, `oronsay_vu-r8` |
| Port registers from the mean | 41.7 ps | partition 25.8 ps, top 25.5 ps | as above |
| Static IR drop | 1.0 % partition, 2.0 % top, 3.0 % combined | partition 0.84 % VDD, 0.84 % VSS; top 1.10 % VDD, 1.29 % VSS; combined at most 1.36 % VDD, 1.76 % VSS | sign-off `ir`; `make ir-combined` |
| Hold buffers | 8 % / 10 % of cell area | partition 2.19 %, top 4.84 % | `make hold-account` |
| SLVT cells | 28 % | partition 22.2 %, top 14.2 % of cells | `make layout-figures` |
| Partition outline | 17,970 to 18,335 um2 | 18,152.9 um2 (118.368 x 153.360 um) | `vu_fold-r7` |
| Top outline | 176,830 to 180,400 um2 | 178,618.3 um2 (531.792 x 335.880 um) | `oronsay_vu-r8` |
| Partition size | about 30,000 cells | 61,068 cells at synthesis, TAPS = 2 | `vu_fold-r7` |

The partition is about twice the planned size at the smallest resampler
(two taps). The split 8 x 8 partial products of the FFT's complex
multipliers and of the resampler account for most of it.

### RTL changes after the freeze

The RTL was frozen at commit `0f7f131`. Two changes followed, each for a
failing sign-off check: the assertions of `vu_spectrum_buffer` judge nothing
before the first reset has acted (top `gatesim` failed at time 0 from random
starts, `oronsay_vu-r4`; it passes on `oronsay_vu-r5` and `oronsay_vu-r8`), and the top's RTL
connects the partitions' scan chains (top `equiv` and `rtl` failed on the
partitions' `scan_in` pins, `oronsay_vu-r4`; both pass on `oronsay_vu-r5`
and `oronsay_vu-r8`).

### Open items

- Flat timing (`make flat-timing`, own check, FAIL): the partition's input
  budget is missed at `rst_n` of `u_fold0`, `u_fold1` and `u_fold3` (402.0,
  336.7 and 342.6 ps after the mean clock against 333.3 ps at SS: the
  top's reset pipeline sits beside the banks, up to 200 um from the pin),
  and by window bits that change 3.0 to 5.4 ps before the mean at FF
  (budget 0). Setup and hold are met flat in both modes.
- Clock figures (`make clock-figures`, own check, FAIL by 0.1 ps): E2 of
  `u_fold2` at FF is 20.1 ps before its partition's mean (limit 20 ps).
  The mouths' group roots are balanced to the partitions at SS and FF
  together, and come out 11 to 20 ps early at FF; the same cause gives the
  window's early change above.
- The top's clock slew at TT is 55.7 ps against 60 at one straggler leaf
  of the tree builder (`u_reader/window_clk`, 88 um wide at the clock-tree
  stage, 65.1 ps in `oronsay_vu-r7`); a split of wide leaves after the tree
  was written but not routed, so it is not in the flow.
- The partition's internal skew is 39.2 ps against the 30 ps aimed for.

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
