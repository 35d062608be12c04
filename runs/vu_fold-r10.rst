vu_fold-r10: vu_fold-r9's design on the frozen outline
======================================================

``vu_fold-r9`` was built before the outline was frozen, on a die 2.1 %
larger than release 1.1's, and missed hold at FF by 9.0 ps on one register
file address. This run takes commit ``c19efba``: the same RTL and clock tree
settings, with the core held at 114.048 x 149.040 um.

Run
---

``make vu_fold-latency`` in a work tree of ``c19efba``, 8 threads (the run
was stopped by the end of a session in detailed routing and resumed from
the clock tree's database), then one full ``signoff run
signoff/vu_fold.toml -j 5`` in that work tree, where no lock stands beside
it::

    SIGNOFF FAIL vu_fold (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
            fail power_mw: 56.183, recorded as 60.012 (within 1.2)
            fail wire_length_um: 2.4153e+05, recorded as 2.3166e+05 (within 4.63e+03)

Every other check passed, mutants, gate-level simulation, drc and lvs
among them. ``record`` compares the figures with release 1.1's recorded
ones and fails because power and wire length moved. The flow's ECO ended
on ``eco: worst setup 9.0 ps, worst hold 1.8 ps``. ``make power-table``
(figures/power_table.py) on the instance table:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r7``
     - ``vu_fold-r9``
     - ``vu_fold-r10``
   * - sign-off ``power_mw``
     - 60.01
     - 56.10
     - 56.18
   * - logic without register files (mW)
     - 26.94
     - 23.02
     - 23.10
   * - clock tree (mW, buffers)
     - 6.37 (722)
     - 3.66 (452)
     - 3.64 (440)
   * - combinational (mW)
     - 10.51
     - 10.91
     - 10.91
   * - hold buffers (mW, count)
     - 0.71 (2,544)
     - 0.60 (3,415)
     - 0.67 (3,561)
   * - setup / hold slack (ps)
     - +15.2 / +0.7
     - +10.2 / -9.0
     - +9.0 / +1.6
   * - clock-port latency SS / TT / FF (ps)
     - 213.9 / 167.4 / 143.6
     - 203.5 / 159.1 / 136.5
     - 205.0 / 160.5 / 137.8
   * - die (um)
     - 118.368 x 153.360
     - 119.232 x 155.520
     - 118.368 x 153.360

The frozen outline gives the same power within 0.1 mW, 0.18 mW over the
target of 56.0 mW. Hold at FF is met by 1.6 ps, 0.9 ps more than release
1.1's partition. In ``vu_fold-r9`` the missed address path had met the
repair's 10 ps margin at global route and lost 19 ps once routed; its
register file's clock buffer was fed from a tree net whose driver stood
50 um away. The cause was not traced further, and the same paths pass in
this run. Partition clock skew 39.3 ps and
clock slew 49.2 ps at TT (limit 60).

The clock-port latency is stated from this run (specification,
Clock-port latency), and the top ``oronsay_vu-r10`` is built on its
views.

Not run on this layout: the own checks (flat timing and the figures need
a top).
