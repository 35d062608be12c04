vu_fold-r6: register-file supply mesh, SLVT clock tree, sign-off PASS
=====================================================================

``vu_fold-r5`` failed sign-off on ir alone. The drop map of its two rails
(``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, by instance and 20 um
region) put every point above 4 mV at the four register files, and none in
the standard cells::

    u_fft.u_stage2/g_memory.u_delay.g_depth32.u_ram/u_macro M1 62.2240 142.1760 23.38
    u_fft.u_stage1/g_memory.u_delay.g_depth64.u_ram/u_macro M1 55.0040 137.0880 11.29
    u_spectrum_buffer.g_bank\[0\].u_ram/u_macro M1 112.0280 134.1600 9.02
    PHY_EDGE_ROW_482_2_Left_38 M1 61.3980 132.3000 4.12

The solver feeds each register file at the middle of its M4 bars. Over the
6 um wide 32 x 46 file one 0.12 um M5 strap crossed the bars, with a 1 x 2
cut array at each, and its current of about 3 mA came up that strap to the
M6 straps 5.4 um apart. The current map held 3.2 mA in the M6 to M7 via and
2.2 mA in M6 beside the file.

Fix
---

The grid was replaced on the routed ``vu_fold-r5`` in a scratch session and
solved with sign-off's own script (layer resistances and M7 sources as it
writes them), one change at a time:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - ``vu_fold-r5``
     - 2.89 %
     - 3.34 %
   * - 0.12 um M5 straps every 1.08 um over each file
     - 2.19 %
     - 2.21 %
   * - 0.312 um M5 straps every 0.54 um over each file
     - 1.69 %
     - 1.86 %
   * - the same, and core M6 every 2.7 um
     - 0.96 %
     - 0.99 %
   * - the same, and core M7 every 5.4 um
     - 0.73 %
     - 0.49 %

A mesh with M6 straps of its own over each file solved to 0.48 % on VSS but
left VDD unconnected, because pdngen clips a macro grid's straps to the
file's supply bars and no VDD strap on M7 crossed that span. The last row
went into ``flow/vu_fold/pdn.tcl``. M6 held 1.3 % of the signal wiring in
``vu_fold-r5`` and M7 none, so the denser straps took no routing.

The clock tree was rebuilt at the same time. Trials of the tree builder on
``vu_fold-r5``'s placement, judged straight after the tree:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Mean arrival, SS
     - Skew
     - Tree buffers
   * - LVT BUFx4 to BUFx12 (``vu_fold-r5``)
     - 335.5 ps
     - 45.0 ps
     - 1,433
   * - SLVT BUFx4 to BUFx12
     - 296.9 ps
     - 35.9 ps
     - 1,366
   * - SLVT BUFx4 to BUFx16f
     - 284.5 ps
     - 22.6 ps
     - 693
   * - the same, with 30-sink leaves of 60 um
     - 280.1 ps
     - 25.5 ps
     - 329
   * - LVT BUFx4 to BUFx16f
     - 322.5 ps
     - 37.2 ps
     - 709

A larger buffer distance and ``-balance_levels`` made the tree slower or
changed nothing. The third row went into the flow (``CTS_ARGS``).

Run
---

``make vu_fold-eco`` rebuilt the partition from synthesis (the RTL change
to vu_spectrum_buffer's assertions gives the same netlist): placement
-15.4 ps at SS, routing in 29 minutes with 0 violations, the ECO moved the
data-path cells of paths under 3 ps to SLVT (``eco: worst setup 4.1 ps,
worst hold 1.6 ps``). The clock-port latency was then measured on the ECO
database with the final SPEF, from a 17 ps edge at the ``clk`` pin
(``flow/vu_fold/latency.tcl``)::

    corner SS transition 17.0 ps sinks 5699 mean 213.0 ps min 200.0 ps max 245.9 ps
    corner TT transition 17.0 ps sinks 5699 mean 166.7 ps min 154.7 ps max 193.0 ps
    corner FF transition 17.0 ps sinks 5699 mean 143.1 ps min 131.5 ps max 170.4 ps

These are the figures that the specification states (Partition timing,
Clock-port latency), before the top's tree of ``oronsay_vu-r5``.

Sign-off
--------

``signoff run signoff/vu_fold.toml --record``: ``SIGNOFF PASS``, 28 checks
passed, frozen, antenna, rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r5``
     - ``vu_fold-r6``
   * - static drop, VDD / VSS
     - 2.89 % / 3.34 %
     - 0.87 % / 0.88 %
   * - setup slack, func SS
     - +0.35 ps
     - +4.1 ps
   * - hold slack, func FF
     - +0.7 ps
     - +1.6 ps
   * - clock skew / slew (sign-off)
     - 46.7 ps / 20.3 ps
     - 38.6 ps / 22.0 ps
   * - mean clock arrival SS / TT / FF (port BUFx4)
     - 275.6 / 201.2 / 159.4 ps
     - 236.7 / 180.3 / 151.8 ps
   * - clock power
     - 5.94 mW
     - 6.32 mW
   * - total power
     - 59.5 mW
     - 60.0 mW
   * - placed cells, utilisation
     - 65,466, 55.5 %
     - 65,229, 55.5 %
   * - die area
     - 18,152.9 um2
     - 18,152.9 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst drop is now a clock buffer under the east spectrum register
file, 6.2 mV on VSS, where the core grid's M5 straps stop at the file's
halo. The internal skew is 38.6 ps, above the 30 ps that the closure plan
aimed for: the clock-gated branches and the ungated west port registers
are balanced by the tree builder only to its own step. Hold at FF keeps
1.6 ps, less than the 4 to 6 ps by which flat timing has read the
partition worse than alone.

.. image:: images/vu_fold_route_r6.png
   :width: 600
