oronsay_vu-r12: clock gates on SLVT and the E2 follow
=====================================================

The top of ``oronsay_vu-r11`` rebuilt from its clock tree with two changes
aimed at the mouths' distribution registers (E2), which in
``oronsay_vu-r11`` ran up to 22.1 ps ahead of their partition's mean at FF:

- the top's clock gates go onto ``ICGx2_ASAP7_75t_SL`` ahead of the tree
  (commit ``f88b786``). Synthesis gives ``ICGx1_ASAP7_75t_R``, which added
  38.1 ps at SS and 18.6 ps at FF in front of the E2 tree of ``u_fold0``,
  a ratio of 2.05 where the partitions' latency has 1.48 and every delay
  buffer at least 1.48, so no pair of delay buffers behind a gate could
  meet both corners.
- the ECO follows each partition's pins with its E2 registers (commits
  ``63e5c8f`` and ``9c7c3f9``, flow/oronsay_vu/e2_follow.tcl). After the
  trunk trim, the distributor's gate and the levels of the tree below it
  move one flavour slower, a level at a time, until the E2 offset from the
  pin's arrival plus the stated latency is as small as the steps allow, a
  late offset counting 12/18 of an early one.

The ECO's flop pass also changed (``9c7c3f9``). With four hold misses left
after the common pass, it crashed in ``sta::Path::vertex``: its slack
queries started a new search, which freed the path ends still to be read.
It now takes each miss's launching flop from the path's start point and
reads all path ends before any slack query.

Run
---

Working tree, ``vu_fold-r11``'s stages and views kept by their content
stamps. ``make oronsay_vu`` rebuilt the top from its clock tree (6
threads); the first ECO crashed as above, and ``make oronsay_vu`` at
``9c7c3f9`` redid the ECO, picture and drop. Then ``signoff run
signoff/oronsay_vu.toml -j 12 --record`` and the own checks, side by side.

Clock-tree stage, against ``oronsay_vu-r11`` (offsets from the target at
SS / FF)::

    r11  u_dist_gate of u_fold0..3: +10.2/-4.1  +12.1/-7.4  +7.8/-14.7  +9.7/-9.4 ps
    r12  u_dist_gate of u_fold0..3:  +7.0/-1.2   +8.5/-3.6  +0.6/-11.4  +5.5/-5.9 ps
    balance: 156 delay buffers in place, 1175.8 uW by their trial figures at slow

ECO (flow's extraction, midpoint arrivals)::

    clock trim: 3 swaps, spread 3.8 ps after (slow {263.6 267.0 263.2 264.9} fast {181.8 184.4 183.9 180.6})
    e2 follow: u_fold0, +6.4/+0.6 ps after
    e2 follow: u_fold1, +5.7/-4.9 ps after
    e2 follow: u_fold2, 280 registers, 4 levels, -2.3/-17.1 ps before
    e2 follow: u_fold2, +16.6/-10.9 ps after
    e2 follow: u_fold3, +3.0/-4.0 ps after
    eco: hold flop u_writer/write_data\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: after the flop pass, worst setup 76.8 ps, worst hold 1.1 ps

Sign-off::

    fail slew/func/TT: 64.13 ps (at most 60), u_reader/win_data[250]$_DFF_P_/CLK; 14 of 2810 pins over
    SIGNOFF FAIL oronsay_vu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r11``
     - ``oronsay_vu-r12``
   * - sign-off ``power_mw``
     - 331.65
     - 331.68
   * - setup / hold slack (ps)
     - +56.8 / +1.6
     - +66.7 / +1.1
   * - clock slew at TT (ps, limit 60)
     - 59.7
     - **64.1**
   * - port registers from the mean, func (ps, limit 41.7)
     - 31.6
     - 17.7
   * - static drop VDD / VSS (%, limit 2.0)
     - 1.04 / 1.39
     - 1.01 / 1.62
   * - E2 offset at FF, four partitions (ps, 0 within 20)
     - -18.0 / -13.1 / **-22.1** / -17.7
     - +2.3 / -3.2 / -9.2 / -2.2
   * - E2 offset at SS (ps)
     - -9.9 / +4.1 / -1.9 / -11.6
     - +7.7 / +7.0 / +17.8 / +4.3
   * - window inputs after the mean at FF (ps, budget 0)
     - **-4.3** / met / **-7.6** / **-2.2**
     - +15.8 / +8.9 / +5.2 / +9.9
   * - flat setup / hold (ps)
     - +13.1 / +1.6
     - +13.1 / +1.1

The failing pins all hang on one leaf, ``clknet_leaf_6_u_reader/window_clk``
(a BUFx16f SLVT driving 30 window registers over 34 x 4 um), at 66 ps in
the ECO's own timing where the next worst leaf of the design reads 46 ps.
It lies below the 45 um at which the leaf split acts. A Vt swap cannot
mend it: the
driver is SLVT already and a stronger buffer has another footprint, so the
fix needs a change to the tree or a routed ECO. The leaf's routed wire
shows the cause: from its driver at x = 293.8 um the router climbs 11 um
on M3, runs 20 um west on M2 and comes back down on M3 to the western
registers, where the neighbouring leaves of the reader reach their sinks
with 24 to 40 ps.

A routed leaf split was tried on this database, outside the committed
flow: the western 15 sinks onto a second BUFx16f SLVT at their side, fed
from the driver's input, in place of filler cells, then an incremental
global route and ``detailed_route``. The detailed router took every tile
of the top again, about 23 minutes an iteration with 253 violations left
after the first, so the split was not carried to sign-off in this run and
is not part of the flow.

``u_fold2``'s E2 registers are the hardest to meet. At the clock-tree stage
they run 11.4 ps early at FF while being on time at SS, and after routing
17.1 ps. The follow brings them to -9.2 ps at FF at the cost of +17.8 ps at
SS, 2.2 ps inside the E2 statement.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views and read-back
     - pass
   * - hold-buffer account
     - pass: partition 3.50 %, top 4.12 % (limits 8 and 10 %)
   * - scan shift
     - pass, 9 chains
   * - four-state
     - pass on RTL and netlists
   * - window probe
     - pass, 4 cycles from E0 to E4 in every partition
   * - layout figures
     - pass: SLVT 22.9 % of the partition's cells, 13.9 % of the top's
   * - flat timing
     - pass: setup +13.1 ps (func SS), hold +1.1 ps (func FF), window
       inputs +5.2 to +15.8 ps after their partition's mean at FF, E2 to
       E3 hold at FF +25.2 ps or more, input late margin at SS 11.3 ps or
       more (``u_fold2``, 322.0 ps after the mean against 333.3 ps)
   * - clock figures
     - pass: E2 within 17.8 ps of its partition's mean at every corner,
       skew 77.6 / 71.8 / 69.5 ps (limit 100), insertion 540.7 ps at SS
       (600), partition means within 3.7 ps (10), clock-port latency
       within 2 ps of the statement
   * - combined drop
     - pass: at most 1.14 % on VDD and 1.36 % on VSS (limit 3 %)
   * - gate edges
     - pass on the RTL and on the netlists (6,144 east words, 159 gates,
       74 minutes in Icarus), with the FFT delay-line register files
       started at 0 and ``rst_n`` low from time 0 (doc/netsim.rst,
       Clock-gate edges)

.. image:: images/oronsay_vu_route_r12.png
   :width: 600
