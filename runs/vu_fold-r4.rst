vu_fold-r4: clock tree, routing, GDS and the first full sign-off
===============================================================

The placed database of ``vu_fold-r3`` was taken through the clock tree,
global and detailed routing, fill and GDS (``make vu_fold-final``, eight
threads), and ``signoff run signoff/vu_fold.toml`` was run on the result
at commit ``0e18cd7`` plus the flow changes of the next two commits.

Clock tree
----------

The first tree hung each register file's two clock pins on the nearest
leaf of the register tree. Each pin takes 25 fF, so the leaf of the
spectrum buffer's bank 0 drove 116 fF over 56 um of wire::

    10  115.97  200.66   55.73  355.55 ^ clkbuf_3_5__f_spectrum_clk/Y (BUFx8_ASAP7_75t_L)
       319.65  136.41  491.97 ^ u_spectrum_buffer.g_bank[0].u_ram/u_macro/wclk

The register files were clocked 353 to 463 ps at SS, against a register
mean of 314 ps, and hold at their inputs started at -130 ps. Two pins on
one BUFx8 of their own still came 45 ps late. With one BUFx12f for each
pin, fed from the net above the nearest leaf, they came at 326 to 346 ps,
inside the registers' own spread (302 to 346 ps).

.. list-table::
   :header-rows: 1

   * - Register-file clock pins
     - Arrival at SS (ps)
     - Hold buffers
   * - on a shared leaf
     - 353 to 463
     - 917
   * - on their own BUFx12f
     - 326 to 346
     - 1,429

The hold buffers rose because most hold misses are on scan inputs
(``scan_en`` is left free in the flow) between neighbours on different
leaves, not at the register files.

The mean arrival with an ideal edge at the clock pin, 275 / 205 / 164 ps at
SS / TT / FF with placement parasitics, became the partition's stated
clock-port latency in the specification before the top's tree was built.

Routing and GDS
---------------

Global routing had no overflow (M2 33 %, M3 35 %). Detailed routing ended
with no violation after 27 minutes. The first GDS step called the flow's
``gds`` target, whose file rules saw the copied databases as newer than
their sources and ran every stage again from synthesis. The final stage now
calls ``do-gds``.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, among them drc (0 violations), lvs,
routing, equiv, electrical, clocks, crossings, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at func/SS -6.2 ps on one of 11,584 endpoints
       (``walk_e3[2]`` to ``u_resampler/tap_e4[20]``); hold +0.7 ps at FF
   * - ir
     - 2.89 % on VDD and 3.34 % on VSS (limit 1 %), at the FFT's
       ``fakeregfile_32x46`` on the north edge
   * - record
     - no row in ``runs/signoff.csv`` yet

Figures from the run: clock skew 46.7 ps, clock slew 20.3 ps, mean clock
arrival 275.6 / 201.2 / 159.4 ps at SS / TT / FF (sign-off's, with the
port's BUFx4 at the clock pin), utilisation 55.5 %, 65,466 placed cells,
59.5 mW at TT.

The drop is in the register files' own supply bars. The partition's grid
meets their M4 bars only with the M5 straps of the standard cells, at a
5.4 um pitch. The top's cube banks have a denser M5 and M6 mesh of their
own for the same reason, and the partition needs one too. That is a
floorplan change, left for closure, and the miss is listed as pending.

The setup miss is taken by the threshold-voltage ECO of ``vu_fold-r5``.
