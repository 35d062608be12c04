release-1.0: one make signoff from a clean clone
================================================

Commit ``f53b854``, cloned into an empty folder with no ``build/``, run as
``make signoff SIGNOFF_FLAGS=--record`` with an empty ``HOME``, from 16:44
UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``vu_fold`` from RTL to the ECO's GDS
     - done; routed netlist equal to ``vu_fold-r7``'s (MD5 of ``6_eco.v``)
   * - ``make vu_fold-latency``
     - 213.9 / 167.4 / 143.6 ps, as ``vu_fold-r7``
   * - ``signoff run signoff/vu_fold.toml --record``
     - ``SIGNOFF PASS vu_fold: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record`` (the clone has no lock
       beside it, so lock was not compared there)
   * - ``oronsay_vu`` from RTL to the ECO's GDS
     - done; routed netlist equal to ``oronsay_vu-r8``'s
   * - ``signoff run signoff/oronsay_vu.toml --record``
     - TOP_RESULT
   * - ``make own-checks``
     - OWN_RESULT

``signoff run --release`` on the same databases in the working tree, where
the lock is compared: ``vu_fold`` ``SIGNOFF PASS vu_fold: 29 passed``;
``oronsay_vu`` TOP_RELEASE.
