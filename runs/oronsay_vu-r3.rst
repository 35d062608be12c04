oronsay_vu-r3: first routed top, on the views of vu_fold-r4
==========================================================

The top was taken from the views of the routed ``vu_fold-r4`` through its
clock tree, routing and the assembled GDS (``make oronsay_vu-final`` with six threads, at commit ``2ca2e60``; the
final stage at ``a8978da``), and sign-off was run on it with drc
left out. The partition's database of that run was replaced by
``vu_fold-r5`` before this record was written, so the run stands as a trial
of the top's flow. Its findings went into ``oronsay_vu-r4``.

Clock tree
----------

The first trees, on views written from the partition's clock-tree
database, showed three faults, each fixed before this run.

* With the partitions' clock pins on the tree builder's macro tree, all
  four shared one leaf (83 ps of slew at the pins, 309 ps to reach them)
  and the top's registers were held back to 576 ps. The pins now come off
  the tree, and ``balance.tcl`` builds a trunk of BUFx16f buffers (centre,
  one between each pair, one under each pin).
* The E2 offset buffered the distribution registers' clock-gate input as
  well as their leaves, and gave 45 to 61 ps. Clock gates are now left out
  (11 to 31 ps).
* A wait chain ahead of the top's tree costs at least 75 ps in its first
  stage, so the top now waits only for partitions more than 25 ps late.

The balance of this run at SS, with placement parasitics::

    balance: top registers from 476.9 to 563.4 ps
    balance: u_fold0 registers at 532.0 ps, top registers at 521.3 ps
    balance: u_fold0 E2 registers at 554.6 ps, 22.6 ps after the partition's
    balance: u_fold1 E2 registers at 562.5 ps, 30.9 ps after the partition's

The ungated registers of the strip alone spread over 148 ps with the tree
builder's default distances, and over 91 ps with CTS_BUF_DISTANCE = 60 and
CTS_CLUSTER_DIAMETER = 30.

Placement and routing
---------------------

Detailed placement crashed in check_placement (``vector::_M_range_check``)
on a core whose rows start above its bottom edge. The rows under the logic
band now stay as four-site stubs at the west edge. Global routing had no
overflow. Detailed routing took 50 minutes on six threads, beside two other
runs, and ended clean. The final report stopped on PSM-0021 until M8 and
M9 were given their resistance.

Sign-off
--------

``SIGNOFF FAIL`` with drc not run: 20 checks passed, among them ir
(1.27 %), lvs, routing, power (342 mW), sdc, exceptions and constrained.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Action
   * - electrical
     - 2,885 pins over the slew limit, all on ``scan_en``, which drove every
       SE pin from the port (65 ns)
     - buffer at the port after the scan swap, so that repair grows a tree
   * - slack
     - hold -25 ps at FF on 122 endpoints, scan inputs of E2 registers;
       setup +35 ps
     - hold margin of the flow from 10 to 20 ps
   * - clocks
     - clock slew 118.6 ps at TT (limit 60) on 852 of 2,803 clock pins;
       port registers up to 47 ps from the mean (limit 41.7 ps)
     - open
   * - crossings
     - no ``[[crossing]]`` entries at the top
     - entries for the configuration handshake, the shadow register, both
       resets and the partitions' scan inputs in mode func
   * - equiv, rtl
     - the partitions' ``scan_in`` pins differ from the synthesised netlist
     - listed as inserted ports
   * - gatesim
     - an assertion of ``vu_spectrum_buffer`` fires at time 0 from random
       starts, before the partitions' reset has reached them
     - open, needs an RTL change to the assertion
   * - levels
     - the partition's run did not pass
     - open

Figures: clock skew 132 ps over the top's own registers, mean clock latency
507 ps, 14,901 placed cells, utilisation 43.6 % (sign-off's figure).
