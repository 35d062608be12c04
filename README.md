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

![vu_fold routed](runs/images/vu_fold_route_r6.png)

`vu_fold` routed (run `vu_fold-r6`): resampler (green), FFT (yellow) with
its delay-line register files on the north edge, scorer (cyan) and the
spectrum buffer's two register files on the east edge (magenta).

![oronsay_vu groups](runs/images/oronsay_vu_groups_r5.png)

The top (run `oronsay_vu-r5`): the four partitions along the north edge,
the cube banks at the centre of the band below them, and the clock tree's
sink groups (banks green, window reader yellow, distribution registers
cyan, capture registers magenta, skid red, selector dark green, writer
purple).

## Status

The design is **not signed off**. `signoff run signoff/vu_fold.toml` ends
in SIGNOFF PASS on `vu_fold-r6` (commit `748ee71`, shift constraints of
`f1d33c7`). The top's sign-off on `oronsay_vu-r5` (commit `f1d33c7`) ends
in SIGNOFF FAIL on electrical (`scan_mode` slew) and drc (M4.W.3 at the
partitions' register-file vias); every other check passes. Both causes are
fixed in the committed flow, but the rebuild that carries both fixes
(`vu_fold-r7` and the top on its views) has not been run to the end, so
the committed flow is ahead of the last signed runs. `signoff/pending`
lists both misses.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| RTL coverage, lines and branches | 90 % | 100 % and 100 % (with listed exclusions) | sign-off `coverage`, `vu_fold-r6` and `oronsay_vu-r5` |
| Throughput | 128 cycles a bin | 128 cycles a bin | bench `test=workload` in sign-off, `oronsay_vu-r5` |
| Bench output latency | 200 cycles | 179 cycles | sign-off `bench` and `gatesim`, `oronsay_vu-r5` |
| Partition setup and hold | 0 ps at every corner | setup +4.1 ps (func SS), hold +1.6 ps (FF) | `vu_fold-r6`, `748ee71` |
| Top setup and hold | 0 ps at every corner | setup +57.9 ps, hold +1.9 ps | `oronsay_vu-r5`, `f1d33c7` |
| Clock skew over both levels | 100 ps | routed 105.7 / 99.6 / 106.7 ps at SS / TT / FF (miss at SS and FF); 54.8 / 53.9 / 57.6 ps at the clock-tree stage; top alone 44.4 ps | `make clock-figures` on `vu_fold-r6` with `oronsay_vu-r5` |
| Insertion delay | 600 ps | at most 544.3 ps at SS (routed) | as above |
| Clock slew at TT | 60 ps | partition 22.0 ps, top 54.9 ps | sign-off, `vu_fold-r6`, `oronsay_vu-r5` |
| Port registers from the mean | 41.7 ps | partition 27.1 ps, top 21.6 ps | sign-off, `vu_fold-r6`, `oronsay_vu-r5` |
| Partitions' mean arrivals | within 10 ps | routed 44.4 ps apart at SS (miss): the west partitions' pins arrive 255 to 259 ps, the east ones 215 to 221 ps; 1.4 ps at the clock-tree stage | as skew |
| E2 against its partition's mean | 0 within 20 ps | routed -58.3 to +2.2 ps at SS, -55.2 to -10.2 ps at FF (miss in u_fold0 and u_fold1, whose pins are late) | as skew |
| Partition clock-port latency | stated 213 / 167 / 143 ps, within 20 ps | 215.4 / 168.2 / 144.6 ps in flat timing | `make clock-figures` on `vu_fold-r6` with `oronsay_vu-r5` |
| Static IR drop | 1.0 % partition, 2.0 % top | partition 0.87 % VDD, 0.88 % VSS; top 1.15 % | sign-off `ir`, `vu_fold-r6`, `oronsay_vu-r5` |
| Hold buffers | 8 % / 10 % of cell area | top 3.94 % at the clock-tree stage of `oronsay_vu-r5`; routed account not run | layout database |
| Partition outline | 17,970 to 18,335 um2 | 18,152.9 um2 (118.368 x 153.360 um) | `vu_fold-r6` |
| Top outline | 176,830 to 180,400 um2 | 178,618.3 um2 (531.792 x 335.880 um) | `oronsay_vu-r5` |
| Partition size | about 30,000 cells | 61,068 cells at synthesis, TAPS = 2 | `vu_fold-r6` |

The partition is about twice the planned size at the smallest resampler
(two taps). The split 8 x 8 partial products of the FFT's complex
multipliers and of the resampler account for most of it.

### RTL changes after the freeze

The RTL was frozen at commit `0f7f131`. Two changes followed, each for a
failing sign-off check: the assertions of `vu_spectrum_buffer` judge nothing
before the first reset has acted (top `gatesim` failed at time 0 from random
starts, `oronsay_vu-r4`; it passes on `oronsay_vu-r5`), and the top's RTL
connects the partitions' scan chains (top `equiv` and `rtl` failed on the
partitions' `scan_in` pins, `oronsay_vu-r4`; both pass on `oronsay_vu-r5`).

### Open items

- the top's drc: 1,872 M4.W.3 markers at the register-file vias of the
  partition's mesh (`oronsay_vu-r5`); the grid now has 0.12 um straps,
  not yet rebuilt
- the top's electrical: `scan_mode` at 1.48 ns of slew (`oronsay_vu-r5`);
  fixed in the flow and routed in `oronsay_vu-r6`, not yet signed off
- the partition trunk's west half arrives 35 to 44 ps after its east half
  once routed (balanced within 1.4 ps at the clock-tree stage), so skew
  over both levels misses at SS and FF and E2 misses its partition's mean
  in u_fold0 and u_fold1 (`oronsay_vu-r5`); cause not yet read
- not yet run on a routed pair of the closure: flat timing,
  layout figures, the combined drop, the hand-off views and the hold-buffer
  account, the scan shift, four-state and window-probe simulations; the
  figures above marked "clock-tree stage" are estimates
- the partition's internal skew is 38.6 ps against the 30 ps aimed for
- release 1.0 has not been built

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
