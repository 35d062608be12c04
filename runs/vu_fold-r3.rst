vu_fold-r3: placement within 5 % of the period
==============================================

With the rotation table read a stage early, placement at SS ends at a WNS
of -22.9 ps and a TNS of -369 ps over 48 endpoints, inside the bound of
about -42 ps (5 % of 833.3 ps). Every failing endpoint is in the second
complex multiplier of the FFT.

.. code-block:: none

   setup WNS -22.9 ps, TNS -369.3 ps, 48 failing endpoints
   hold WNS -5.1 ps (ideal clocks, slow corner only)
   u_fft.u_twiddle4/w_cos[4] -> sum_cos_low[1][12]
     110 ps  w_cos[4] clock to output (SDFHx2, RVT)
      66 ps  buffer feeding 23 loads
     627 ps  8 x 8 partial product and its adder
      28 ps  setup

The twiddle's cosine register feeds one partial product per operand chunk
from one copy, so its fan-out costs 66 ps. A copy of the register per chunk
would remove most of it. It was left for the timing repair after the clock
tree, because the path is already within the bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 61,068 (5,687 flip-flops, 4 macros)
   * - Cells after placement
     - 61,801, plus 2,324 taps and end caps
   * - Core
     - 114.05 x 149.04 um (1.31 : 1) in a 118.37 x 153.36 um die
   * - Utilisation
     - 53.2 % (cells, taps and macros over the core)
   * - SLVT share
     - 21.8 % of cells after placement (22.1 % at synthesis)
   * - Trial global route, M2 to M6
     - 16.4 % used, no overflow
   * - Scan
     - 5,687 scan flops in 8 chains of 710 or 711
   * - Stage times (4 threads)
     - synthesis 173 s, floorplan 52 s, placement 443 s

The largest units at synthesis: resampler 16,646 cells, FFT multipliers
11,093 and 10,372, W8 multiplier 3,376, scorer 7,692. TAPS stays at 2, the
lower end of its range, because even two taps give twice the planned size.

.. image:: images/vu_fold_place_r3.png

After this run the floorplan check gained its supply items and failed on
this database: 5,362 supply pins of buffers added by the placement's
repair had no net. The place stage now applies the global connection rules
again before it saves the database.

Not run: clock tree, hold repair, routing. The scan chains were stitched but
no shift simulation was run.
