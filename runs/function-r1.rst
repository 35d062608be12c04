function-r1: bench, coverage and mutants
========================================

The sign-off command's function checks were run at both levels on commit
``2c76cf4`` and later, with the top-level testbench's twelve runs.

.. list-table::
   :header-rows: 1

   * - Check
     - ``oronsay_vu``
     - ``vu_fold`` (tested inside the top)
   * - bench
     - 12 of 12 runs pass, about 17 s together
     - 12 of 12 runs pass on all four copies
   * - cycles per bin (workload)
     - 128
     - 128
   * - worst output latency
     - 179 cycles (bound 200)
     - 179 cycles
   * - coverage, lines and branches
     - 100 % and 100 %, two exclusions
     - 100 % and 100 %, one exclusion
   * - mutants, all and control
     - 26 of 30 (with one proved equal) and 18 of 20
     - passed, 3 survivors of 30 and 4 of 20

The first draw at the top left 25 of 30 caught. One survivor inverted the
reset in the synchroniser's test-mode bypass, which no run exercised, so a
twelfth run now holds ``scan_mode`` at 1 (``+bypass``). It catches that
mutant, and the draw then passed.

Survivors that remain, with the reason each is not caught:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - top
     - skid buffer, ``~head_free`` stuck at 0 or 1
     - the second entry never fills (see the coverage exclusion)
   * - top
     - spectrum output saturation bit stuck at 0
     - saturation cannot be reached with FFT words inside their bound
   * - top
     - score clock gate held open
     - a power-saving enable, outputs unchanged
   * - top
     - one carry-save bit of the resampler's tap sum inverted
     - the bit is below the rounding point for two-tap weights, which are
       multiples of 512, so the output cannot change
   * - top, partition
     - reset of the W_8 multiplier's index pipeline lost or stuck
     - the index needs no reset, and validity travels separately
   * - partition
     - scorer bits (``quantised[9]``, ``total[33]``) and a scorer reset
     - a score error shows at the ports only where it changes the winning
       fold. No case holds scores close enough for that. A case with
       near-equal scores of two folds is the better test and is not
       written yet.
   * - partition
     - FFT clock gate held open by ``fft_frames``
     - a power-saving enable, outputs unchanged

A probe with the reset term removed from the enables of the scorer's and
the spectrum buffer's clock gates passed every run too. The bench starts
from a random state only in its reset runs, and there the gated sections
happened to hold no stale valid bit. The four-state simulation and the
gate-level runs from random starts, not written yet, are the tests for it.
