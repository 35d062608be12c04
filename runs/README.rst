Runs
====

Every run that decided something has a record beside this table. Up to
global placement, timing is at SS (0.63 V, 100 C) with 5 % OCV on cells and
nets, 25 ps of setup uncertainty and ideal clocks, with placement
parasitics, and hold is reported before any repair. For routed runs the
figures are sign-off's: setup in mode func at SS and hold at FF, both with
extracted parasitics and propagated clocks, and DRC from the kit's deck.
Overflow is that of global routing. Area is the cells' area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``vu_fold-r1``
     - RTL before ``90a0a96``, uncommitted
     - global placement
     - -99.0
     - -16,224
     - not read
     - not run
     - not run
     - 9,939 (with macros)
   * - ``vu_fold-r2``
     - ``30d683b``
     - global placement
     - -60.7
     - -4,254
     - -3.0
     - not run
     - not run
     - not read
   * - ``vu_fold-r3``
     - ``c84ab36``
     - global placement
     - -22.9
     - -369
     - -5.1
     - 0
     - not run
     - 8,071
   * - ``oronsay_vu-r1``
     - ``30d683b``, ``vu_fold-r2`` views
     - global placement
     - -44.8
     - -83.0
     - +22.7
     - not run
     - not run
     - 1,781
   * - ``oronsay_vu-r2a``
     - ``c84ab36``, rows in the whole strip
     - global placement, stopped (no convergence)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``oronsay_vu-r2``
     - ``2c76cf4``, ``vu_fold-r3`` views
     - global placement
     - -12.3
     - -57.7
     - +31.8
     - not run
     - not run
     - 10,452 cells at synthesis
   * - ``vu_fold-r4``
     - ``0e18cd7`` flow, ``vu_fold-r3`` placement
     - GDS, full sign-off (FAIL: ir, slack)
     - -6.2
     - -6.2
     - +0.7
     - 0
     - 0
     - 8,472
   * - ``vu_fold-r5``
     - ``5441eee``
     - GDS after ECO, full sign-off (FAIL: ir)
     - +0.35
     - 0
     - +0.7
     - 0
     - 0
     - 8,472
   * - ``oronsay_vu-r3``
     - ``2ca2e60``, ``vu_fold-r4`` views
     - assembled GDS, sign-off without drc (FAIL)
     - +35.4
     - 0
     - -25.2
     - 0
     - not run
     - 2,122
   * - ``oronsay_vu-r4``
     - ``45ac0fd``, ``vu_fold-r5`` views
     - assembled GDS, sign-off without drc (FAIL)
     - see record
     - not read
     - -13.6
     - 0
     - not run
     - see record
   * - ``vu_fold-r6``
     - see record, ``vu_fold-r6``
     - GDS after ECO, full sign-off (PASS)
     - +4.1
     - 0
     - +1.6
     - 0
     - 0
     - 8,460
   * - ``vu_fold-r7``
     - ``4f599c2``
     - GDS after ECO, full sign-off (PASS)
     - +15.2
     - 0
     - +0.7
     - 0
     - 0
     - 8,450
   * - ``oronsay_vu-r5``
     - ``f1d33c7``, ``vu_fold-r6`` views
     - assembled GDS after ECO, full sign-off (FAIL: electrical, drc)
     - +57.9
     - 0
     - +1.9
     - 0
     - 1,872 M4.W.3
     - see record
   * - ``oronsay_vu-r6``
     - ``f1d33c7`` with ``scan_mode`` free in the flow
     - GDS after ECO, not signed off
     - +91.0 (flow)
     - not read
     - +0.7 (flow)
     - 0
     - not run
     - not read
   * - ``oronsay_vu-r7``
     - ``4f599c2``, ``vu_fold-r7`` views
     - assembled GDS after ECO, full sign-off (FAIL: clocks, electrical)
     - +34.6
     - 0
     - +3.2
     - 0
     - pass
     - 2,263
   * - ``oronsay_vu-r8``
     - ``f53b854``, ``vu_fold-r7`` views
     - assembled GDS after ECO, full sign-off (PASS)
     - +40.7
     - 0
     - +2.2
     - 0
     - pass
     - 2,427
   * - ``release-1.0``
     - ``f53b854``, clean clone, ``make signoff``
     - both levels to GDS, full sign-off of each (PASS, PASS)
     - +15.2 / +40.7
     - 0 / 0
     - +0.7 / +2.2
     - 0 / 0
     - pass / pass
     - 8,450 / 2,427
   * - ``oronsay_vu-r9``
     - ``1dcc1f3``, ``vu_fold-r7`` views
     - assembled GDS after ECO, full sign-off (PASS)
     - +29.3
     - 0
     - +5.2
     - 0
     - pass
     - 2,477
   * - ``release-1.1`` (first part)
     - ``340109d``, clean clone, ``make signoff``
     - both levels to GDS; top clock tree differed from ``oronsay_vu-r9``'s
       (PASS, FAIL: clocks, slew 60.16 ps at TT); stopped in the top's drc
     - +15.2 / not read
     - 0 / not read
     - +0.7 / not read
     - 0 / not read
     - pass / not run
     - 8,450 / not read
   * - ``release-1.1``
     - ``2f6e0a4``, run at ``56a79a0`` (same code) in the same clone,
       ``make signoff``
     - top rebuilt from its clock tree, routed netlist equal to
       ``oronsay_vu-r9``'s; full sign-off of each (PASS, PASS)
     - +15.2 / +29.3
     - 0 / 0
     - +0.7 / +5.2
     - 0 / 0
     - pass / pass
     - 8,450 / 2,477
   * - ``vu_fold-r7`` rebuilt
     - ``2f6e0a4`` in a work tree, new machine
     - GDS after ECO, ``6_eco.v`` MD5 equal to ``vu_fold-r7``'s; sign-off
       power and slack only (60.01 mW)
     - +15.2
     - 0
     - +0.7
     - 0
     - not run
     - 8,376 (own count)
   * - ``vu_fold-r8``
     - ``2f6e0a4`` with the rings of ``ee70bc3``
     - GDS after ECO; sign-off power and slack only (58.37 mW); latency
       +67 ps at SS, not used
     - +5.4
     - 0
     - +1.7
     - 0
     - not run
     - 8,618 (own count)
   * - ``vu_fold-r9``
     - ``f1dee4a`` (outline not yet frozen)
     - GDS after ECO; sign-off power and slack only (56.10 mW, slack FAIL:
       hold -9.0 ps at FF); die 119.232 x 155.520 um
     - +10.2
     - 0
     - -9.0
     - 0
     - not run
     - 8,539 (own count)
   * - ``vu_fold-r10``
     - ``c19efba`` (outline frozen)
     - GDS after ECO; full sign-off without the lock (FAIL: record only,
       56.18 mW)
     - +9.0
     - 0
     - +1.6
     - 0
     - pass
     - 8,629
   * - ``vu_fold-r11``
     - ``2395eeb`` (rebuilt at ``b2dca14``)
     - GDS after ECO; full sign-off (PASS, 55.95 mW)
     - +8.5
     - 0
     - +2.4
     - 0
     - pass
     - 8,587
   * - ``oronsay_vu-r10``
     - ``c19efba``, ``vu_fold-r10`` views
     - assembled GDS after ECO; sign-off power, slack, clocks and
       electrical (FAIL: clock slew 61.2 ps)
     - +73.5
     - not read
     - +3.5
     - not read
     - not run
     - not read
   * - ``oronsay_vu-r11``
     - ``e40acee``, ``vu_fold-r11`` views
     - assembled GDS after ECO; full sign-off (PASS, 331.65 mW); own
       checks flat timing and clock figures FAIL (E2 early at FF)
     - +56.8
     - 0
     - +1.6
     - 0
     - pass
     - 2,525
   * - ``oronsay_vu-r12``
     - ``9c7c3f9``, ``vu_fold-r11`` views
     - assembled GDS after ECO; full sign-off (FAIL: clock slew 64.1 ps
       on one reader leaf, 331.68 mW); every own check run passes
     - +66.7
     - 0
     - +1.1
     - 0
     - pass
     - 2,510
