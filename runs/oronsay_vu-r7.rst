oronsay_vu-r7: repeaters in the clock trunks, drc clean
=======================================================

Built at commit ``4f599c2`` on the ``vu_fold-r7`` views (``make
oronsay_vu``), signed off with ``signoff run signoff/oronsay_vu.toml -j 7
--record``.

Cause: the routed trunk
-----------------------

The routed clock figures of ``vu_fold-r6`` with ``oronsay_vu-r5`` put
the west partitions' clock pins 35 to 44 ps after the east ones, where the
clock-tree stage had them 1.4 ps apart. The routed ``oronsay_vu-r6`` read
the other way round: at SS, ``u_fold0/clk`` 236.4 ps, ``u_fold1`` 237.7,
``u_fold2`` 264.5, ``u_fold3`` 253.5 ps. Its trunk nets, decoded layer by
layer from the database::

    clk_fold_centre_net: M2 135.1, M3 9.9, M4 70.2, M5 16.2, M6 55.1, M7 4.2 um
    clk_fold_west_net:   M3 0.4, M4 130.0, M5 32.0 um
    clk_fold_east_net:   M3 0.5, M4 0.5, M5 12.0, M6 129.6, M7 2.1 um

The route guides already held the 97 um M2 run of ``clk_fold_centre_net``:
global routing chose each net's layers by congestion, and the
``MIN_CLK_ROUTING_LAYER`` of M4 did not hold for these nets. At 46 ohm/um
(M2) against 12 (M6), one 130 um net gave its far buffer 157 and 204 ps of
input slew on the two sides and set the sides 18 to 44 ps apart.

Fix
---

``clock_plan.tcl`` cuts every trunk run into nets of at most
``TOP_TRUNK_SPAN_UM`` = 45 um with BUFx16f repeaters, evenly spaced and
mirrored on the two sides, so that a net's layers change its delay by a
few picoseconds at most. The ECO of the top then brings the four pins
together by threshold-voltage flavour (``clock_trim.tcl``, from commit
``f53b854``; not in this run).

Results
-------

Routing took 44 minutes (0 violations), the ECO changed no cell (``eco:
worst setup 34.6 ps, worst hold 3.2 ps``). Partition clock pins at SS
with the flow's SPEF (late arrival)::

    u_fold0/clk 267.6 ps   u_fold1/clk 268.7 ps   u_fold2/clk 259.6 ps   u_fold3/clk 253.6 ps

a spread of 15.1 ps (r6: 28.1 ps), with every trunk buffer's input slew
at or under 40.5 ps (r6: up to 204 ps). ``clock_trim.tcl`` run on this
database in a scratch session swapped ``clk_fold_east_r1`` to RVT and
left 6.4 ps (SS 267.6 / 268.7 / 273.9 / 267.9 ps, FF 185.5 / 186.6 / 186.0
/ 181.4 ps), at unchanged setup and hold.

Sign-off: ``SIGNOFF FAIL oronsay_vu (not signed off): 27 passed; failed:
clocks, electrical``. drc passed: the M4.W.3 markers of ``oronsay_vu-r5``
are gone with ``vu_fold-r7``'s 0.12 um straps. ``scan_mode`` no longer
appears in electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r5``
     - ``oronsay_vu-r7``
   * - setup / hold slack
     - +57.9 / +1.9 ps
     - +34.6 / +3.2 ps
   * - top clock skew / port registers
     - 44.4 / 21.6 ps
     - 49.8 / 19.8 ps
   * - clock slew at TT
     - 54.9 ps
     - 65.1 ps (4 of 2,803 pins over 60)
   * - data slew over 320 ps, SS
     - scan_mode, 53 pins
     - 29 pins, worst 421 ps
   * - static drop
     - 1.15 %
     - 1.06 %
   * - power
     - 347 mW
     - 347.4 mW
   * - drc
     - 1,872 M4.W.3
     - pass

Two misses remain:

- electrical: window-bus nets from the reader to the E1 registers of the
  far mouths, 150 to 270 um of wire behind a BUFx5, reach 421 ps at
  ``g_fold[0].u_dist/win_data[252]`` D (the flow's own SPEF reads the
  same 421 ps, so the repair after global routing had estimated them
  short). Those paths keep 361 ps of setup slack. Fix in ``f53b854``:
  ``SLEW_MARGIN`` = 40 on the top's repair.
- clocks: the leaf ``clknet_leaf_9_u_reader/window_clk`` (a BUFx16f, 23
  registers and a dummy load) spans 94 um, from x = 186 to 280 um, against
  the 30 um leaf diameter asked of the tree builder, and gives
  ``u_reader/win_data[34]`` 65.1 ps at TT. Not fixed in the flow: in
  ``oronsay_vu-r8`` the same leaf routes to 55.7 ps and passes.
