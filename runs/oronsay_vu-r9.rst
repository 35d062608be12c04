oronsay_vu-r9: reset copies at the mouths, paired balance delays, leaf split
==========================================================================

Built with ``make oronsay_vu`` on the ``vu_fold-r7`` views, on a new
machine with an empty ``build/``: through routing at commit ``e333e18``,
and the ECO again at ``1dcc1f3`` after the first sign-off run stopped on
one slew (below). Signed off with ``signoff run signoff/oronsay_vu.toml -j
8 --record``.

Changes from ``oronsay_vu-r8``
------------------------------

- RTL (``0adff90``, after the freeze, for the own check ``make
  flat-timing``): each partition's second reset stage is a copy in its
  window distributor at the channel mouth, fed from the first stage. In
  ``oronsay_vu-r8`` one register beside the banks brought ``rst_n`` to
  ``u_fold0``, ``u_fold1`` and ``u_fold3`` 402.0, 336.7 and 342.6 ps
  after their mean clock, against the 333.3 ps input budget. The copies
  sit in the mouth fences and on the mouths' free clock roots; every
  register still leaves reset at edge 6.
- Balance (``clock_balance.tcl``): each delay is a pair of counts of two
  masters, chosen from five whose steps are measured at both corners, and
  the common chain never goes beyond what any root needs. One
  ``BUFx4_ASAP7_75t_SL`` adds 22.5 ps at SS and 13.8 ps at FF, a ratio of
  1.64 where the partitions' stated latency has 1.49, so with that master
  alone the mouths' E2 registers came out up to 15.7 ps late at SS or
  19.9 ps early at FF at the clock-tree stage. The steps measured in this
  run::

      balance: one BUFx4_ASAP7_75t_SL adds 22.5 ps at slow
      balance: one BUFx4_ASAP7_75t_SL adds 13.8 ps at fast
      balance: one BUFx2_ASAP7_75t_SL adds 17.8 ps at slow, 10.6 ps at fast (ratio 1.68)
      balance: one BUFx4_ASAP7_75t_R adds 33.1 ps at slow, 17.2 ps at fast (ratio 1.92)
      balance: one BUFx12f_ASAP7_75t_SL adds 13.0 ps at slow, 8.8 ps at fast (ratio 1.47)
      balance: one BUFx2_ASAP7_75t_R adds 29.4 ps at slow, 14.6 ps at fast (ratio 2.01)

  No master has a ratio under 1.47, so the pairs give finer steps but
  cannot remove the ratio's spread: roots and gates end -0.5 to +14.6 ps
  from their target at SS and -12.2 to +0.2 ps at FF (191 delay buffers;
  129 in the one-master trial below).
- Leaf split (``leaf_split.tcl``, ``TOP_LEAF_SPAN_UM`` = 45): a leaf of
  the tree builder wider than 45 um gets parallel copies of its buffer.
  In this run one leaf (``u_reader/window_clk``, 30 sinks over 52.4 um)
  was split in two.
- Post-route trim (``clock_trim.tcl``): after the partition trunk's swaps,
  the group trunk's common part follows the partition pins' mean shift by
  the same kind of swap. In ``oronsay_vu-r8`` the trunk trim alone moved
  the pins' mean 10.1 ps at SS and 3.9 ps at FF and left the mouths early.
- Slew pass in the ECO (``slew_eco.tcl``, ``TOP_ECO_SLEW`` = 290 ps), added
  after the first sign-off run of this layout failed ``electrical`` on
  one pin (below).

Clock-tree stage
----------------

E2 of each mouth (the distribution register's clock gate), from its
partition's registers at SS / FF, from the balance's own report:

.. list-table::
   :header-rows: 1

   * - Mouth
     - one master (same placement, first trial of this session)
     - ``oronsay_vu-r9``
   * - 0
     - -3.5 / -14.8 ps
     - +3.7 / -7.6 ps
   * - 1
     - +3.7 / -15.6 ps
     - +6.2 / -9.0 ps
   * - 2
     - +6.7 / -19.9 ps
     - +13.4 / -8.0 ps
   * - 3
     - +15.7 / -9.1 ps
     - +7.7 / -9.5 ps

The first column comes from a trial of the unchanged balance in this
session on a placement against the placed partition's views; its tree
stage stopped in hold repair (RSZ-0060), which those views, with ideal
partition clocks, cause. Hold repair in ``oronsay_vu-r9`` inserted 1,450
buffers.

Routing and ECO
---------------

Global and detailed routing took 50 minutes with 0 violations. From the
ECO log::

    clock trim: spread 11.5 ps before (slow {253.7 256.2 263.5 252.1} fast {174.4 176.7 183.3 174.0})
    clock trim: 5 swaps, spread 4.6 ps after (slow {267.6 265.6 263.4 263.6} fast {179.2 180.1 183.2 178.6})
    clock trim: the pins moved 8.7 ps at slow and 3.2 ps at fast; the group trunk follows
    clock trim: clk_group_centre BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    clock trim: clk_group_delay BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    clock trim: 2 swaps on the group trunk, 0.7 ps from the pins' shift
    slew eco: g_fold[3].u_dist/win_data[133]$_DFF_P_/D 330.6 ps, driver u_reader/_4646_ INVx4_ASAP7_75t_R -> INVx4_ASAP7_75t_SL
    slew eco: u_fold3/scan_in[0] 302.6 ps, driver u_fold2 is vu_fold already
    eco: worst setup 29.3 ps, worst hold 5.2 ps

The first sign-off run (ECO without the slew pass) failed ``electrical``
with one pin over the limit::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst g_fold[3].u_dist/win_data[133]$_DFF_P_/D 0.3306 ns (at most 0.32)

The reader's ``INVx4_ASAP7_75t_R`` drives ``window_data[133]`` over 143 um
(38.4 fF of wire) to the far mouth's E2 register. Its SLVT twin, on the
same routing, gives 301.2 ps there with sign-off's SS parasitics. That run
was stopped in its DRC; the ECO was run again and the sign-off below is on
the ECO with the slew pass.

Sign-off
--------

``SIGNOFF PASS oronsay_vu: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. With ``vu_fold-r7``'s ``SIGNOFF PASS`` (rebuilt
on this machine with the same figures), both levels are signed off on
commit ``1dcc1f3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r8``
     - ``oronsay_vu-r9``
   * - setup / hold slack
     - +40.7 / +2.2 ps
     - +29.3 / +5.2 ps
   * - top clock skew / port registers
     - 59.2 / 25.5 ps
     - 42.2 / 18.7 ps
   * - clock slew at TT
     - 55.7 ps
     - 50.4 ps
   * - static drop
     - 1.10 % VDD, 1.29 % VSS
     - 0.98 % VDD, 1.18 % VSS
   * - power
     - 347.8 mW
     - 349.1 mW
   * - cell area
     - 2,427.1 um2
     - 2,477.4 um2
   * - drc
     - pass
     - pass (3 of 3 items)

Own checks on ``vu_fold-r7`` with ``oronsay_vu-r9``
---------------------------------------------------

``make own-checks``: every check passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views and read-back
     - pass (the top's clock latency 433.7 / 339.8 / 291.0 ps at SS / TT /
       FF, over 2,714 registers)
   * - hold-buffer account
     - pass: 2.19 % (partition), 4.72 % (top)
   * - flat timing
     - pass: setup +15.2 ps (func SS), hold +2.2 ps (FF), shift +657.0 /
       +2.2 ps; input late margin +28.3 ps at SS, input early margin
       +1.2 ps at FF, output margins +190.9 / +3.9 ps
   * - clock figures
     - pass: skew 56.7 / 46.8 / 49.6 ps, insertion at most 534.5 ps,
       partition means 4.0 / 2.6 / 4.5 ps apart, latency within 3 ps of
       the statement, E2 from its partition's mean -10.8 to +19.0 ps (SS),
       -11.8 to +3.1 ps (TT), -11.7 to -3.2 ps (FF)
   * - layout figures
     - pass: SLVT 22.2 % and 14.5 % of cells
   * - combined drop
     - pass: at most 1.36 % on VDD and 1.76 % on VSS
   * - scan shift
     - pass: 9 chains (3,178 to 3,183 flops, ring 89)
   * - four-state
     - pass: 55 gate enables and every output known, RTL and netlist
   * - window probe
     - pass: 4 cycles from E0 to E4 in every partition

The two budget misses of ``oronsay_vu-r8`` are gone: ``rst_n`` now meets
the input budget with the rest of the window (worst input late margin
+28.3 ps, a window bit), and the earliest window bit changes 1.2 ps after
the mean at FF. E2 of ``u_fold2`` at SS (+19.0 ps) is the figure closest
to its limit; it comes from the balance, which leaves that gate 13.4 ps
late at SS at the clock-tree stage, plus the routed wire.

.. image:: images/oronsay_vu_groups_r9.png
   :width: 600

.. image:: images/oronsay_vu_clock_r9.png
   :width: 600

.. image:: images/oronsay_vu_route_r9.png
   :width: 600

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` ran once in the working tree at
commit ``5d9e14c`` (00:28 to 01:50 UTC on 24 December), over the builds of
``vu_fold-r7`` and this run, whose stages its content stamps kept. Both
sign-offs and every own check ran again: ``SIGNOFF PASS vu_fold: 28
passed`` and ``SIGNOFF PASS oronsay_vu: 29 passed`` (``record`` not
applicable, the figures written to ``runs/signoff.csv`` unchanged), no own
check failed, and the command exited with 0. It was not run from a clean
clone.
