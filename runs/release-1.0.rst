release-1.0: one make signoff from a clean clone
================================================

Release 1.0 is commit ``f53b854``. It was cloned into an empty folder with
no ``build/`` and run as ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``HOME``, from 16:44 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``vu_fold`` from RTL to the ECO's GDS
     - done at 17:42 UTC (58 minutes); routed netlist equal to
       ``vu_fold-r7``'s (MD5 of ``6_eco.v``)
   * - ``make vu_fold-latency``
     - 213.9 / 167.4 / 143.6 ps, as ``vu_fold-r7``
   * - ``signoff run signoff/vu_fold.toml --record``
     - ``SIGNOFF PASS vu_fold: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record`` (the clone has no lock
       beside it, so lock was not compared there)
   * - ``oronsay_vu`` from RTL to the ECO's GDS, beside the partition's
       sign-off
     - done at 18:54 UTC (72 minutes); routed netlist equal to
       ``oronsay_vu-r8``'s
   * - ``signoff run signoff/oronsay_vu.toml --record``
     - ``SIGNOFF PASS oronsay_vu: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults, record``, at 19:36 UTC
   * - ``make own-checks``
     - 19:36 to 20:12 UTC: views and read-back, hold-buffer account, layout
       figures, combined drop, scan shift (9 chains), four-state (RTL and
       netlist) and window probe (4 cycles) pass; flat timing FAIL (the
       partition's ``rst_n`` budget at u_fold0/1/3, 402.0 / 336.7 /
       342.6 ps against 333.3 ps at SS; window bits 3.0 to 5.4 ps before
       the mean at FF); clock figures FAIL (E2 of ``u_fold2`` at FF
       -20.1 ps, limit 20 ps)

``signoff run --release`` on the same databases in the working tree, where
the lock is compared: ``vu_fold`` ``SIGNOFF PASS vu_fold: 29 passed``;
``oronsay_vu`` ``SIGNOFF PASS oronsay_vu: 30 passed``..

The figures that the release run wrote to ``runs/signoff.csv`` equal,
figure for figure, those of ``vu_fold-r7`` and ``oronsay_vu-r8`` already
recorded there, and so do its ir, skew, port-register skew and clock slew:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold``
     - ``oronsay_vu``
   * - setup / hold slack
     - +15.2 / +0.7 ps
     - +40.7 / +2.2 ps
   * - static drop
     - 0.84 %
     - 1.29 %
   * - clock skew / port registers / slew at TT
     - 39.2 / 25.8 / 21.8 ps
     - 59.2 / 25.5 / 55.7 ps
   * - power
     - 60.0 mW
     - 347.8 mW
   * - die area
     - 18,152.9 um2
     - 178,618.3 um2

The own checks' figures equal those of ``vu_fold-r7`` with
``oronsay_vu-r8`` (flat timing's figure files are the same line for line).
The run took 208 minutes 20 s and ``make signoff`` exited with status 2
because of the two own checks that fail; both levels sign off.
