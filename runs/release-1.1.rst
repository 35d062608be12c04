release-1.1: make signoff from a clean clone
============================================

Release 1.1 is commit ``2f6e0a4``, and ``make signoff`` at that commit
rebuilds it. The run recorded here signed it off in its second part, at
``56a79a0``. The commits after that one up to ``2f6e0a4`` change only the
README, the run records and the wording of one paragraph of the
specification.

Run with ``env -i`` (``PATH``, an empty ``HOME``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``) as ``make signoff
SIGNOFF_FLAGS=--record``, in a clone with no ``build/``, on 24 December.
Tool: ``signoff 1.6d``.

First part: commit ``340109d``
------------------------------

From 03:02 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``vu_fold`` from RTL to the ECO's GDS
     - done at 04:01 UTC (59 minutes); ``6_eco.v`` has the MD5 of
       ``vu_fold-r7``'s (``bb6a625d``)
   * - ``make vu_fold-latency``
     - 213.9 / 167.4 / 143.6 ps, as ``vu_fold-r7``
   * - ``signoff run signoff/vu_fold.toml --record``
     - ``SIGNOFF PASS vu_fold: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``oronsay_vu`` from RTL to the ECO's GDS
     - done at 05:08 UTC. Synthesis, floorplan and placement gave the
       files of ``oronsay_vu-r9`` (``1_2_yosys.v``, ``2_floorplan.odb``,
       ``3_place.odb`` with equal MD5); the clock-tree stage did not:
       ``balance: 188 delay buffers`` against 191 in ``oronsay_vu-r9``
   * - ``signoff run signoff/oronsay_vu.toml --record``
     - ``FAIL clocks 14 of 16 items passed``:
       ``slew/func/TT: 60.159 ps (at most 60),
       g_fold[2].u_dist/win_data[227]$_DFF_P_/CLK; 2 of 2807 pins over``
       (the same in mode ``shift``); the other checks that had ended
       passed. The run was stopped at 05:45 UTC during ``drc``, and the own
       checks did not run.

Cause of the different tree
---------------------------

The balance (``flow/oronsay_vu/clock_balance.tcl``) tries each unordered
pair of delay masters once, and took the pair's order from a Tcl string
comparison of the masters' handles. Those strings are the objects'
addresses, byte-reversed, and they follow the process environment: in the
clone's minimal environment the five masters ranked BUFx12f SLVT, BUFx4
SLVT, BUFx4 RVT, BUFx2 SLVT, BUFx2 RVT, and in a shell's environment BUFx2
SLVT, BUFx2 RVT, BUFx12f SLVT, BUFx4 SLVT, BUFx4 RVT. Pairs with an equal
miss then went the other way, and so did the tree. The clock-tree stage,
run twice in scratch folders from ``oronsay_vu-r9``'s ``3_place.odb``, gave
``4_cts.odb`` with MD5 ``33453d27`` (188 buffers) under the minimal
environment and ``3bf362f1`` (191, ``oronsay_vu-r9``'s) under the shell's,
each time.

Commit ``3ae5f32`` ranks the masters by a fixed list; commit ``56a79a0``
sets that list to ``oronsay_vu-r9``'s order, since the other tree fails
sign-off's clock slew. With it, the clock-tree stage gave ``3bf362f1``
under both environments.

Second part: commit ``56a79a0``
-------------------------------

The same clone, fast-forwarded from ``340109d`` to ``56a79a0`` (whose
two commits change ``flow/oronsay_vu/clock_balance.tcl`` only), then ``make signoff
SIGNOFF_FLAGS=--record`` again from 05:47 UTC. Every stage up to the top's
placement was kept by its content stamp; the top's clock-tree stage and
everything after it ran again, as did both sign-offs and every own check.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - top clock-tree stage
     - ``balance: 191 delay buffers``; ``4_cts.odb`` with
       ``oronsay_vu-r9``'s MD5 (``3bf362f1``)
   * - top route, GDS and ECO
     - done at 06:51 UTC; ``6_eco.v`` with ``oronsay_vu-r9``'s MD5
       (``2314e869``)
   * - ``signoff run signoff/vu_fold.toml --record``
     - ``SIGNOFF PASS vu_fold: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/oronsay_vu.toml --record``
     - ``SIGNOFF PASS oronsay_vu: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults, record`` (figures: setup_slack_ns=0.029327
       hold_slack_ns=0.005192 power_mw=349.05 cell_area_um2=2477.4)
   * - ``make own-checks``
     - 07:35 to 08:01 UTC: views and read-back (corner order included),
       hold-buffer account, flat timing, clock figures, layout figures,
       combined drop, scan shift, four-state and window probe all pass;
       ``make signoff`` exited with status 0 at 08:01 UTC. The figure files
       of flat timing, clock figures, layout figures and combined drop equal
       those of the working tree's run on ``vu_fold-r7`` with
       ``oronsay_vu-r9`` line for line, apart from the session times

The figures that both sign-offs wrote to ``runs/signoff.csv`` equal those
already recorded there for ``vu_fold-r7`` and ``oronsay_vu-r9`` (the file
is unchanged). The clone has no locked limits beside it, so ``lock`` was
not compared there.

``signoff run --release`` in the working tree
---------------------------------------------

On the databases of ``vu_fold-r7`` and ``oronsay_vu-r9``, at ``340109d``
(the sign-off inputs are those of ``56a79a0``), where the locked limits
are compared:

- ``SIGNOFF PASS vu_fold: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (02:51 to 03:08 UTC);
- ``SIGNOFF PASS oronsay_vu: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults`` (03:09 to 03:55 UTC), the same figure line as the
  clone's.
