oronsay_vu-r4: routed top on the views of vu_fold-r5
===================================================

The top was built again from views of the routed ``vu_fold-r5`` (one
session a corner, SDC without set_driving_cell, its own SPEF), with the
fixes of ``oronsay_vu-r3`` (``make oronsay_vu-final`` at commit ``45ac0fd``, six threads), and the
assembled GDS holds the partition's ECO layout. Sign-off was run with drc
left out, since other checks still fail.

Two clock-tree attempts failed before this run. With the partitions 42 ps
later than the top's mean, the balance put a wait buffer ahead of the top's
trees, which widened their spread from 107 to 165 ps, and hold repair then
stopped at its buffer limit (RSZ-0060 at 3,373 buffers), with a margin of 20
ps and again with 10. The top now waits only for partitions later than the
60 ps of imbalance that the clocking plan allows::

    balance: top registers from 457.8 to 568.3 ps
    balance: u_fold0 registers at 532.0 ps, top registers at 489.7 ps
    balance: u_fold0 E2 registers at 546.4 ps, 14.5 ps after the partition's
    balance: u_fold2 E2 registers at 543.8 ps, 12.6 ps after the partition's

Detailed routing took 55 minutes on six threads and ended clean.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ``oronsay_vu-r3``
     - ``oronsay_vu-r4``
   * - crossings
     - no entries
     - pass
   * - slack
     - hold -25.2 ps at FF (122 endpoints)
     - hold -13.6 ps at FF (35 endpoints), -7.0 ps at SS (3)
   * - electrical
     - scan_en slew 65 ns
     - scan_en slew 88 ns, 2,877 pins
   * - clocks
     - slew 118.6 ps at TT, port skew 47 ps
     - slew 132.5 ps at TT, port skew 63.9 ps
   * - gatesim
     - assertion at time 0
     - the same
   * - equiv, rtl
     - partitions' scan inputs differ
     - stopped on a pattern that named no port, then listed as pending

The buffer put on ``scan_en`` after the scan swap did not help: the
placement's repair grew no tree behind it, and its 2,877 loads stay on one
net. Why the repair leaves that net is not found yet. The run's figures are
in ``runs/signoff.csv``.
