Oronsay-VU figures across both levels
=====================================

Sign-off judges ``oronsay_vu`` and ``vu_fold`` one level at a time, with
the partition seen from the top through its Liberty view. The figure
scripts measure what only the two levels together show: flat timing of the
top with its four partitions, the clock arrivals of both levels, the
layout shares of each level and the static drop of a partition added to
the top's drop under it. Each script prints ``FIGURE name value`` lines and
``CHECK PASS`` or ``CHECK FAIL`` lines, and writes them to
``build/figures/NAME/figures.txt`` beside one log per session.

Inputs
------

Every input is a make variable whose default is an output of sign-off.
A missing or unreadable input fails the script.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``FIGURES_FOLD_NETLIST``, ``FIGURES_TOP_NETLIST``
     - ``build/signoff/NAME/layout/final.v``
     - flat timing, clock figures
   * - ``FIGURES_FOLD_PARASITICS``, ``FIGURES_TOP_PARASITICS``
     - ``build/signoff/NAME/parasitics``, one ``CORNER.spef`` a corner
     - flat timing, clock figures
   * - ``FIGURES_FOLD_DB``, ``FIGURES_TOP_DB``
     - ``build/signoff/NAME/layout/final.odb``
     - layout figures
   * - ``FIGURES_FOLD_REPORT``
     - ``build/signoff/vu_fold/report.json``
     - combined drop
   * - ``FIGURES_TOP_DROP_VDD``, ``FIGURES_TOP_DROP_VSS``
     - ``build/signoff/oronsay_vu/ir/RAIL.voltage.csv``
     - combined drop
   * - ``FIGURES_CLOCK_TREE``
     - 1, clocks propagated
     - flat timing, clock figures

The flat sessions read the kit's LVT, RVT and SLVT Liberty of the corner
and the register files' Liberty, both netlists linked at ``oronsay_vu``,
the top's parasitics, the partition's parasitics once for each of
``u_fold0`` to ``u_fold3`` (``read_spef -path``), and the top's SDC of the
mode with ``SIGNOFF_MODE`` set. The partition's Liberty view is not read,
so every path inside a partition is timed on its own cells. A session
fails when the link is incomplete, or when a driver with a load has no
parasitics (``report_parasitic_annotation``). Drivers whose net has no
load, such as the unused outputs of ``fakeregfile_64x64``, need none.

Flat timing
-----------

``make flat-timing`` runs modes ``func`` and ``shift`` at SS and FF. Per
mode and corner it gives setup and hold WNS and TNS, the number of
unconstrained endpoints and of unclocked registers, and for each partition
the worst setup and hold path through its input pins and through its
output pins. Setup is judged at SS and hold at both corners.

The sessions read the kit's sequential Liberty in the same copy that
sign-off reads, which ``make figures-liberty`` writes to
``build/figures/liberty``. In the kit's files the falling arc of each
``ICG`` clock gate from ``CLK`` to ``GCLK`` carries the condition
``ENA + !ENA*SE``, while the gate's unconditional arc, the only one with a
rising edge, carries none. When a constant makes a conditioned arc true,
sta disables the unconditional arc between the same pins. With ``scan_en``
held at 1 every gate then passes the falling edge alone, and the registers
behind it lose their clock. The copy drops that one condition and changes
nothing else. In mode ``func`` every figure is the same as with the kit's
files.

Mode ``shift`` reads the top's shift constraints as sign-off does, with
``scan_en`` and ``scan_mode`` held at 1 by case analysis and both clocks at
10 ns. Every register of both levels is clocked, so the scan paths between
the levels are timed, and so are the paths into the D pins, whose setup and
hold checks the kit's scan flops keep while SE is 1. The port budgets scale
with the period, to 4000 ps for a partition's inputs and 5975 ps for its
outputs.

No endpoint may be left untimed, in either mode at either corner. The
unconstrained endpoints are those that sta's ``check_timing`` reports, less
those that have a setup path. An endpoint of the latter kind has no hold
check. In mode ``shift`` there is one, the D pin of the first register of
the reset pipeline, which only the ``set_max_delay`` from ``rst_n``
reaches while the constraints cut its hold. ``check_timing`` does not list
a register whose clock pin gets only the edge that its checks do not use,
so every register's clock pin must also have an arrival of the edge that
its setup and hold checks use. A failing check names the first five
endpoints or clock pins.

The port budgets of the specification (section Partition timing) are
checked on arrival times. The mean clock arrival of a partition is the
mean over its flip-flops of the midpoint between early and late clock
arrival, with the register files left out as the partition's constraints
leave them out. While the clocks are ideal it is 0. The arrival at a
boundary pin is taken at the leaf pin on the partition's side (input
buffer input, output buffer output), so the short wire between pin and
buffer is counted in the arrival. With period T, share 0.40 and the
uncertainties of the constraints, the conditions are:

.. list-table::
   :header-rows: 1

   * - Pins
     - Late arrival less the mean
     - Early arrival less the mean
   * - inputs
     - at most 0.40 T (333.3 ps in ``func``), at SS
     - at least 0, at SS and FF
   * - outputs
     - at most 0.60 T - 25 ps (475 ps in ``func``), at SS
     - at least 8 ps, at SS and FF

In mode ``func`` the window path is held to DR-1 of the design review. The
distribution registers (E2) of a partition are the startpoints of the
paths through its ``win_valid``, ``win_chirp``, ``win_walk`` and
``win_data`` pins. The figures are the worst hold slack through those pins
(E2 to E3) and the worst hold slack into the D pins of the distribution
registers (E1 to E2), both judged at zero.

Clock figures
-------------

``make clock-figures`` runs mode ``func`` at SS, TT and FF with propagated
clocks, and fails when ``clk`` is ideal. The sinks are every flip-flop
clocked by ``clk`` and both clock pins of every register file, at both
levels. Each sink's arrival is the midpoint between its early and late
arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - insertion, min and max
     - earliest early and latest late arrival over all sinks
   * - skew
     - largest less smallest midpoint, over all sinks and per level
   * - partition clock-port latency
     - mean midpoint over the partition's sinks less the midpoint at the
       input of the first cell behind its ``clk`` pin
   * - E2 offset
     - mean midpoint of a partition's distribution registers less that of
       the port registers that they feed

The clock-port latency must lie within ``FIGURES_FOLD_LATENCY_TOLERANCE``
(20 ps) of the stated figure of each corner
(``FIGURES_FOLD_LATENCY_SS``, ``_TT``, ``_FF``), whose defaults are the
213, 167 and 143 ps that the specification states. The specification states no E2 offset, so
the E2 offset must lie within ``FIGURES_E2_OFFSET`` (20 ps) of zero at
every corner; the partition's inputs repair hold against a launch no
earlier than the mean, which flat timing's input early margin judges.

Layout figures
--------------

``make layout-figures`` reads each level's database and fails when a
database holds another design or lacks its macros (four register files in
``vu_fold``, eight cube banks and four partitions in ``oronsay_vu``).
Logic cells are all cells with a signal pin, so taps, fill and decaps are
left out, and tie cells and clock buffers are counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - hold-buffer share
     - area of the cells that hold repair inserted (named ``hold*``) over
       the area of all logic cells
   * - SLVT share
     - SLVT logic cells (``*_SL``) over all logic cells, by count and by
       area
   * - utilisation
     - logic-cell area over the core area less the macros' area
   * - row utilisation
     - logic-cell area over the area of the rows

Combined drop
-------------

``make ir-combined`` adds, for each rail and each partition, the
partition's own worst static drop (item ``drop/RAIL`` of its sign-off
report) to the top's drop at that partition, which is the worst drop of
the top's drop map at the rows of instance ``u_foldN``. The sum must stay
within the two shares of the specification (section Power), 1.0 % plus
2.0 % of the 0.70 V supply. A missing report item, a drop map without a
row for some partition or an unreadable voltage fails the script.

Failing inputs
--------------

Each ``-fails`` target runs its script on broken inputs and passes only if
the script fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken inputs
   * - ``flat-timing-fails``
     - a partition netlist without its module, the top's parasitics read
       as the partition's, parasitics that are absent, the kit's own
       sequential Liberty in mode ``shift``
   * - ``clock-figures-fails``
     - ideal clocks, a stated latency 100 ps above the figure
   * - ``layout-figures-fails``
     - the two databases swapped, an absent database
   * - ``ir-combined-fails``
     - a drop map without ``u_fold2``, a partition report without drop
       items

Routed figures
--------------

Closure pair: vu_fold-r7 with oronsay_vu-r9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the routed ``vu_fold-r7`` and ``oronsay_vu-r9``
(commit ``1dcc1f3``), both signed off. Worst over the four partitions:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - +15.2
     - +254.1
     - +657.0
     - +744.0
   * - hold WNS
     - +17.1
     - +2.2
     - +17.1
     - +2.2
   * - input late margin (budget 333.3 ps; shift scan inputs 5,000 ps)
     - +28.3
     - +154.5
     - +691.8
     - +805.6
   * - input early margin (budget 0)
     - +21.3
     - +1.2
     - +21.3
     - +1.2
   * - output late margin
     - +190.9
     - +333.3
     - +5,691.0
     - +5,833.3
   * - output early margin
     - +30.4
     - +3.9
     - +30.4
     - +3.9
   * - E1 to E2 hold
     - +31.6
     - +6.3
     - not timed
     - not timed
   * - E2 to E3 hold
     - +84.0
     - +21.5
     - not timed
     - not timed

Every budget holds at every partition pin, so ``make flat-timing`` passes.
``rst_n`` now leaves each partition's own reset register at its channel
mouth (``oronsay_vu-r8``: 402.0 ps after the mean at ``u_fold0`` from one
register beside the banks), and the earliest window bit changes 1.2 ps
after the mean at FF (-5.4 ps in ``oronsay_vu-r8``).

Clock figures: skew over both levels 56.7 / 46.8 / 49.6 ps at SS / TT /
FF, insertion 408.0 to 534.5 ps at SS, skew inside each partition 52.3 ps
at SS (flat, from the top's pin), the partitions' means 4.0 / 2.6 / 4.5 ps
apart, clock-port latency 215.4 to 215.8 / 168.4 to 168.8 / 144.6 to
145.0 ps against 213 / 167 / 143 stated, E2 from its partition's mean
-10.8 to +19.0 ps (SS), -11.8 to +3.1 ps (TT) and -11.7 to -3.2 ps (FF).
``make clock-figures`` passes; E2 of ``u_fold2`` at SS is the closest to
its limit, 1.0 ps inside it.

Layout figures: 65,055 and 14,914 cells, hold buffers 2.19 % and 4.72 % of
cell area, SLVT 22.17 % and 14.52 % of cells. Combined drop: at most
1.358 % on VDD and 1.756 % on VSS, against 3 %.

Closure pair: vu_fold-r7 with oronsay_vu-r8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the routed ``vu_fold-r7`` and ``oronsay_vu-r8``
(commit ``f53b854``) failed on flat timing and clock figures: ``rst_n``
reached ``u_fold0``, ``u_fold1`` and ``u_fold3`` 402.0, 336.7 and 342.6 ps
after their mean clock (budget 333.3 ps), window bits changed 3.0 to 5.4 ps
before the mean at FF, and E2 of ``u_fold2`` lay 20.1 ps before its
partition's mean at FF (limit 20). Skew over both levels was 77.0 / 67.6 /
63.0 ps, insertion at most 537.0 ps, hold buffers 2.19 % and 4.84 %, SLVT
22.17 % and 14.19 % of cells, combined drop at most 1.358 % VDD and
1.756 % VSS; every other figure passed.

Earlier routed runs
~~~~~~~~~~~~~~~~~~~

The scripts were run on the sign-off outputs of the routed ``vu_fold-r5``
(after its ECO) and of the routed top ``oronsay_vu-r3``, whose tree was
balanced to views of the same partition layout. Flat instance and net names
that hold a '/' are renamed in copies of both netlists and SPEF files
(``figures/flat_names.py``), because sta splits them at the '/' and, in a
first run, annotated none of 346,437 drivers. The flat reports therefore
show such names with ``__``.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - +4.0
     - +230.4
     - +607.0
     - +720.0
   * - hold WNS
     - -2.4
     - -25.2
     - +30.6
     - -17.7
   * - E1 to E2 hold, worst partition
     - +3.2
     - -12.6
     - not timed
     - not timed
   * - E2 to E3 hold, worst partition
     - +103.6
     - +16.3
     - not timed
     - not timed

The input budget is exceeded at SS in every partition: the window arrives
339 to 423 ps after the mean clock at the partitions' input pins, against
333.3 ps, while the flat paths still meet setup. Output budgets hold. That
run read the kit's own clock gates, so in mode shift it timed only the
registers outside the gates, and no path left a partition.

.. list-table:: Clock figures at SS (ps)
   :header-rows: 1

   * - Figure
     - Value
   * - insertion, all 25,506 sinks of both levels
     - 267.6 to 607.7 (mean 505.8)
   * - skew, all sinks
     - 283.5
   * - skew inside each partition
     - 45.7
   * - mean arrival in u_fold0 to u_fold3
     - 515.5, 519.5, 494.3, 493.3
   * - clock-port latency (stated 275)
     - 251.3 to 251.6
   * - E2 offset, u_fold0 to u_fold3
     - -13.5, +0.4, +22.4, +45.4

The clock-port latency is 186.3 ps at TT (stated 205) and 148.9 ps at FF
(stated 164), both within 20 ps. At SS it misses by 23.5 ps.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - ``vu_fold``
     - ``oronsay_vu``
   * - cells
     - 65,466
     - 14,901
   * - hold buffers, share of cell area
     - 2,115, 1.82 %
     - 2,162, 7.43 %
   * - SLVT share of cells, count / area
     - 21.33 % / 21.72 %
     - 10.51 % / 8.65 %
   * - utilisation, cells over core less macros
     - 52.62 %
     - 2.08 %

The combined drop fails on both rails of every partition: 3.62 to 3.69 %
on VDD and 4.51 to 4.61 % on VSS against 3 %, nearly all of it the
partition's own drop (2.89 % and 3.34 %).

The table gives the flat timing of ``vu_fold-r5`` with the routed top of
``oronsay_vu-r4``, read with sign-off's copy of the clock gates.

.. list-table:: Flat timing, vu_fold-r5 with oronsay_vu-r4 (ps)
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - +4.0
     - +253.6
     - +661.5
     - +744.9
   * - hold WNS
     - -7.0
     - -13.6
     - -7.0
     - -13.6
   * - hold TNS
     - -17.5
     - -138.8
     - -17.5
     - -138.8
   * - unconstrained endpoints
     - 0
     - 0
     - 0
     - 0
   * - endpoints with a setup path alone
     - 0
     - 0
     - 1
     - 1
   * - unclocked registers, of 25,575
     - 0
     - 0
     - 0
     - 0
   * - worst setup into a partition
     - +131.7
     - +496.3
     - +5,549.1
     - +5,715.3
   * - worst setup out of a partition
     - +224.5
     - +428.7
     - +9,391.2
     - +9,595.4
   * - worst hold into a partition
     - +81.7
     - +4.1
     - +81.7
     - +4.1
   * - worst hold out of a partition
     - +35.5
     - +13.1
     - +35.5
     - +13.1
   * - input late margin, worst partition
     - -95.8
     - +146.9
     - -216.8
     - -143.1
   * - input early margin, worst partition
     - +23.7
     - -12.6
     - +23.7
     - -12.6
   * - E1 to E2 hold, worst partition
     - -7.0
     - -11.8
     - not timed
     - not timed
   * - E2 to E3 hold, worst partition
     - +81.7
     - +4.1
     - not timed
     - not timed

The setup and hold WNS of mode ``shift`` equal those of sign-off's report
for ``oronsay_vu-r4`` in that mode, and its hold figures equal those of mode
``func``. The worst setup path in mode ``shift`` is the bounded crossing
from the configuration ring to ``clk``, from ``u_config_ring/shadow[17]``
to ``u_config_core/cfg_last[1]`` against 833.3 ps. Its worst hold paths lie
in the top, into the distribution register
``g_fold[2].u_dist/win_data[175]`` at SS, and from
``g_fold[2].u_mouth/out_score[26]`` into the scan input of
``g_fold[3].u_dist/win_walk[6]`` at FF. The worst shift path into a
partition runs from the port ``scan_in[7]`` to the scan input of a scorer
register in ``u_fold0``. The top's constraints give that port an input
delay of 4000 ps, so the path reaches the partition's pin 4216.8 ps after
the mean clock and misses the 4000 ps input budget. The worst shift path
out of a partition runs from ``u_fold3/u_resampler/step[7]`` to the scan
input of ``u_skid/head_data[3]``. In mode ``func`` the window arrives up to
429.2 ps after the mean at the partitions' inputs, against the 333.3 ps
budget.

The clock and layout figures on the same pair: skew 275.5 ps and insertion
253.2 to 585.0 ps over all sinks at SS, clock-port latency 251.5 ps (SS),
E2 offset -1.6, +33.0, -1.4 and +16.5 ps in u_fold0 to u_fold3, hold
buffers 7.49 % and SLVT 10.41 % of the top's cells. The combined drop is
unchanged in the partition's share and fails as above.

Development figures
-------------------

The figures below are development figures only, since no level had been
routed. ``make figures-development`` wrote both levels in sign-off's
layout from these databases:

- ``vu_fold`` after its clock tree (``build/vu_fold/cts/4_cts.odb``),
- ``oronsay_vu`` after global placement, legalised and given a plain clock
  tree in the same session. That tree is not balanced against the
  partitions' insertion delay and stands in for the top's own tree.

Both parasitics are placement estimates, with one set of wire values for
every corner. The scripts then ran with ``FIGURES_DEVELOPMENT=1``. Flat
timing took about 4 minutes, the clock figures about 4 minutes, the layout
figures 2 s and each ``-fails`` target up to 2 minutes.

Flat timing, worst over the four partitions:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - -610.0
     - -306.8
     - 647.8
     - 740.1
   * - hold WNS
     - -326.1
     - -245.9
     - -193.9
     - -147.3
   * - unconstrained endpoints
     - 0
     - 0
     - 48,693
     - 48,693
   * - input late margin
     - -36.1 (``u_fold3``)
     - 103.9
     - -406.3 (``u_fold0``)
     - -262.7
   * - input early margin
     - -279.2 (``u_fold1``)
     - -182.1
     - -290.5
     - -193.6
   * - output late margin
     - 195.6
     - 339.0
     - 5,730.5
     - 5,864.4
   * - output early margin
     - 44.1
     - 12.6
     - 88.9
     - 24.5
   * - hold E2 to E3
     - -193.9 (``u_fold1``)
     - -147.3
     - not timed
     - not timed
   * - hold E1 to E2
     - 130.5 (``u_fold3``)
     - 57.6
     - not timed
     - not timed

The worst setup path at SS in ``func`` runs from the end of a scan chain in
``u_fold3`` (``scan_end_0``) to the scan input of ``u_skid/head_data[5]``
at the west end of the top, with 662 ps of wire. Scan inputs keep their
setup check in ``func``, because the kit's scan flops do not condition it
on ``SE``. The hold failures on the window path follow from the stand-in
top tree, which clocks the distribution registers 109 to 216 ps ahead of
the partitions' port registers.

In mode ``shift``, with ``scan_en`` held at 1, no rising edge passes the
``ICGx1`` clock gates, while the falling edge does. The gates' rising arc
from ``CLK`` to ``GCLK`` carries no condition and their falling arcs are
conditioned on ``ENA`` and ``SE``. The section Flat timing gives the
cause. The registers behind the gates are unclocked in ``shift``
(48,693 endpoints flat, 10,693 in the partition alone, the same in sta and
in openroad), so the outputs of ``u_fold0`` to ``u_fold2`` show no path,
and the ``shift`` figures above cover only the ungated registers.

Clock figures, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, min to max
     - 307.6 to 937.3
     - 228.4 to 721.0
     - 184.2 to 599.5
   * - skew, all 25,506 sinks
     - 558.1
     - 438.6
     - 371.2
   * - skew, one partition
     - 161.9
     - 141.1
     - 130.4
   * - mean arrival, top
     - 509.1
     - 380.1
     - 307.6
   * - partition clock-port latency
     - 287.1 to 291.0
     - 211.4 to 214.3
     - 167.4 to 169.6
   * - E2 offset
     - -215.6 to -176.3
     - -172.7 to -133.5
     - -148.1 to -109.0

Layout figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold`` (clock tree)
     - ``oronsay_vu`` (global placement)
   * - logic cells
     - 66,156
     - 12,220
   * - hold buffers, share of cell area
     - 2,507, 2.15 %
     - none
   * - SLVT share, count and area
     - 20.76 %, 21.02 %
     - 13.63 %, 9.95 %
   * - utilisation
     - 52.90 %
     - 1.85 %
   * - row utilisation
     - 53.91 %
     - 6.04 %

The top's utilisation is low because its logic sits in one band under the
partitions and the strip below holds no rows.

The combined drop could not be formed. The partition's sign-off report
holds no ``ir`` items yet, so ``ir-combined`` fails on the missing figure.
The top's share was read from the drop estimate of the placed top, fed at
the bumps with 5 W/mm2 over each partition. At the partitions it is
1.04 % to 1.13 % on VDD and 1.67 % to 1.81 % on VSS.

Not checked
-----------

The scripts run on the routed levels. Flat timing and the clock figures
read sign-off's final netlists and its extracted parasitics of each corner
with propagated clocks. Besides the partitions' clock-port latency and the
E2 offset, the clock figures judge the skew over both levels (at most
100 ps), the insertion delay (at most 600 ps) and the spread of the
partitions' mean arrivals (at most 10 ps) at every corner. The layout
figures read sign-off's databases, and the views and the hold-buffer
account read the databases of each level's ECO. The following is left out:

- Flat timing has no TT session, and it judges setup and the late port
  budgets at SS only. The window path's hold (E1 to E2, E2 to E3) is timed
  in mode ``func`` only.
- Flat timing reads the top's constraints alone, which derate only
  ``fakeregfile_128x64`` by 10 %. The partition's ``fakeregfile_64x64`` and
  ``fakeregfile_32x46`` are timed there with the 5 % of the other cells.
- The clock figures measure ``clk`` in mode ``func`` only, and not
  ``ring_clk``. Each sink counts at the midpoint of its early and late
  arrival, so the skew does not contain the spread between the two.
- The layout figures judge nothing. The script fails only on a database
  that holds another design or lacks its macros, and the SLVT share is
  not compared with a limit.
- Hold buffers are known by their names (``hold<N>``), in the layout
  figures and in the hold-buffer account, so a hold buffer renamed by a
  later step is not counted. The account classes each buffer by its worst
  hold path at FF, timed with placement estimates of the parasitics and
  with ``scan_en`` free.
- The read-back of the views checks that each view reads, links and is
  timed at every corner, that the Liberty and LEF pins agree and that the
  clock-to-output falls from SS to FF. A model's arcs are not compared
  with the timing of the netlist that it was written from.
- The combined drop adds two worst cases, the partition's over its own
  grid and the top's at the partition's pins (the drop map's rows of
  ``u_foldN``), which need not lie at the same place.
