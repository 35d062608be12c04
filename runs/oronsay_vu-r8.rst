oronsay_vu-r8: slew margin and trunk trim, the release commit
=============================================================

Built at commit ``f53b854`` on the ``vu_fold-r7`` views (``make
oronsay_vu``), signed off with ``signoff run signoff/oronsay_vu.toml -j 6
--record``. The release run built the same commit from a clean clone, and
its routed top netlist is the same file (``6_eco.v``, equal MD5 sums).

Changes from ``oronsay_vu-r7``
------------------------------

- ``SLEW_MARGIN`` = 40 on the top's repair, at placement and after global
  routing, for the window-bus nets that reached 421 ps at the far mouth's
  E1 inputs (``oronsay_vu-r7``).
- The top's ECO first trims the partition trunk (``clock_trim.tcl``):
  trunk buffers one flavour slower, one swap at a time, while the spread of
  the four partition clock pins over SS and FF narrows. From the ECO log::

      clock trim: spread 17.4 ps before (slow {263.1 265.4 255.9 248.0} fast {182.7 185.1 178.2 172.0})
      clock trim: clk_fold_east_r1 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
      clock trim: clk_fold_east_r1 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R
      clock trim: clk_u_fold3_r1 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
      clock trim: clk_u_fold0_r1 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
      clock trim: clk_u_fold3 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
      clock trim: 5 swaps, spread 4.6 ps after (slow {267.7 265.3 270.0 269.8} fast {184.2 185.0 184.0 180.5})
      eco: 0 cells swapped
      eco: worst setup 40.7 ps, worst hold 2.2 ps

Routing took 56 minutes beside the release run's partition, with 0
violations.

Sign-off
--------

``SIGNOFF PASS oronsay_vu: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. With ``vu_fold-r7``'s ``SIGNOFF PASS``, both
levels are signed off on this commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r7``
     - ``oronsay_vu-r8``
   * - setup / hold slack
     - +34.6 / +3.2 ps
     - +40.7 / +2.2 ps
   * - top clock skew / port registers
     - 49.8 / 19.8 ps
     - 59.2 / 25.5 ps
   * - clock slew at TT
     - 65.1 ps (4 pins over)
     - 55.7 ps
   * - worst data slew, SS
     - 421 ps (29 pins over 320)
     - 279 ps
   * - static drop
     - 1.06 %
     - 1.10 % VDD, 1.29 % VSS
   * - power
     - 347.4 mW
     - 347.8 mW

The straggler leaf of ``u_reader/window_clk`` is still there (the tree
builder's, 88 um wide at the clock-tree stage), and gives 55.7 ps at TT,
4.3 ps under the limit.

Own checks on ``vu_fold-r7`` with ``oronsay_vu-r8``
---------------------------------------------------

``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views and read-back
     - pass
   * - hold-buffer account
     - pass: 2.19 % (partition), 4.84 % (top)
   * - flat timing
     - FAIL on port budgets: setup +15.2 ps (func SS), hold +2.2 ps (FF),
       shift +645.8 / +18.4 ps all met; ``rst_n`` reaches ``u_fold0``,
       ``u_fold1`` and ``u_fold3`` 402.0, 336.7 and 342.6 ps after their
       mean clock (budget 333.3 ps), and window bits of ``u_fold0``,
       ``u_fold2`` and ``u_fold3`` change 5.1, 5.4 and 3.0 ps before it at
       FF (budget 0)
   * - clock figures
     - FAIL by 0.1 ps: skew 77.0 / 67.6 / 63.0 ps, insertion at most
       537.0 ps, partition means 4.2 / 2.1 / 4.6 ps apart, latency within
       3 ps of the statement; E2 of ``u_fold2`` at FF 20.1 ps before its
       partition's mean (limit 20)
   * - layout figures
     - pass: SLVT 22.2 % and 14.2 % of cells
   * - combined drop
     - pass: at most 1.36 % on VDD and 1.76 % on VSS
   * - scan shift
     - pass: 9 chains
   * - four-state
     - pass: 55 gate enables and every output known, RTL and netlist
   * - window probe
     - pass: 4 cycles from E0 to E4 in every partition

The two budget misses have one cause each. The top's reset pipeline
drives the four partitions' ``rst_n`` from beside the banks, and
``u_fold0`` lies 200 um away: its path meets setup in flat timing but
not the 333.3 ps that the partition states for every input. The mouths'
group roots were balanced to the partitions' mean at SS and FF together,
and at FF they come out 11 to 20 ps early, which is both the E2 offset and
the window's change before the mean.

.. image:: images/oronsay_vu_groups_r8.png
   :width: 600

.. image:: images/oronsay_vu_clock_r8.png
   :width: 600
