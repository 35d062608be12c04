function-r2: near ties and the mutant survivors
===============================================

The mutant check was run at both levels with the default draw, before and
after a new case, ``ties``. At the partition level the bench exercises
the mutated ``vu_fold`` in all four copies at once, so a scorer mutant moves
the scores of every fold alike. Exact ties then stay tied, and the error
shows at the ports only in a pair of scores that differ in the bits that it
changes. A first version of the case, whose pairs were placed by amplitude
rather than by exponent, caught ``quantised[9]`` stuck at 1 but neither
``total[33]`` stuck at 0 nor the settle multiplexer of the lowest sum
segment. Both need a pair whose scores differ in the changed bit, which
means an exponent at or below it (bit 33, or bits 0 to 19), so the pairs
now sit at chosen exponents, closely spaced from 16 to 35.

The case
--------

``ties`` holds 216 bins in two beams. The first beam has walk 0, so the four
folds compute the same spectrum and tie exactly in all 32 bins. Its bins run
from one sample of one LSB to a full-scale tone, and the score exponent
climbs from 0 to 80 in steps of at most five. Where a mutant sits in one
copy, as at the top, any fall of fold 0's score word or rise of another
fold's changes the winner here.

The second beam (walk 1,024) holds 23 blocks of eight bins. Window 3 of each
block sees a target of fold 0 and one of fold -1, +1 or +2, balanced so that
the other fold beats fold 0 by the margin below. The generator finds the
balance by bisecting the amplitude ratio and then by a greedy search over
single-sample changes in lanes 1 to 5. The search aims at one LSB with fold
0's score even, which puts the difference in the lowest mantissa bit.

.. list-table::
   :header-rows: 1

   * - Exponents
     - Margins (score LSBs)
   * - 16, 17, 18, 19
     - 424, 217, 26, 126
   * - 21, 25
     - 8, 2
   * - 29, 31, 32, 33, 34, 35
     - 1, 14, 1, 10, 7, 1
   * - 37 to 77 (ten pairs)
     - 1, except 3 at exponent 45

Below exponent 21 the inputs are only a few LSBs large, every change of a
sample is a coarse step of the score, and the search stops 26 to 424 LSBs
apart.

The testbench has reached its twelve runs, so the ``zeros`` run now plays
``ties`` after it, behind a core reset (``+test=zeros +then=ties``). Both
design files list the run that way. The run takes 34 us of simulated time
instead of 8 us, and 0.35 s instead of 0.07 s.

Results
-------

.. code-block:: none

   vu_fold     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
               85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   oronsay_vu  86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
               90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Check
     - ``vu_fold`` before
     - ``vu_fold`` after
     - ``oronsay_vu`` before
     - ``oronsay_vu`` after
   * - mutants, all
     - 27 of 30
     - 29 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20

The run ``test=zeros,then=ties`` catches three partition mutants:
``quantised[9]`` stuck at 1, ``total[33]`` stuck at 0, and ``sum_last``
inverted at the base multiplexer of the lowest settle segment. At the top it
changes no verdict, because the survivors there cannot be caught, as listed
below. At the top all twelve bench runs pass, with 5.0 s of simulation
together, 128 cycles per bin and a worst output latency of 179 cycles as
before, and coverage stays at 100 % of lines and branches with the two
exclusions.

Survivors
---------

By the arguments below, none of the remaining survivors can change a port in
operation that the specification allows. The reports keep them because the
prover did not show them equal. At the top it gave no verdict. At the
partition it reports the FFT gate and the W_8 index reset as different, two
and eight cycles after a start from zeros with free inputs, and leaves the
scorer's valid resets open after eight cycles. Those differences were not
traced. By the same arguments they can lie only on pins of idle memories or
follow a reset shorter than the 16 cycles that the specification requires.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - top
     - skid buffer, ``~head_free`` stuck at 0, and ``head_free`` stuck at 1
       in it
     - The second entry is written only while the head is held, and the
       writer holds it only at the first sample of an enabled bin with no
       free ring slot, thirteen bins past the oldest unread window. The
       reader waits only for bins up to r+4 and retires a window a slot,
       while the writer completes at most a bin a slot, so that distance is
       never reached. The coverage exclusion rests on the same argument.
   * - top
     - spectrum output, ``rounded[19]`` stuck at 0 inside the saturation
       word
     - Only the word for a negative overflow changes. That needs
       (X + 2^8) >> 9 below -2^18, so X below -2^27 - 2^8, which a 28-bit
       FFT word cannot hold.
   * - top
     - score clock gate held open
     - In idle cycles the scorer clocks registers that are read only under
       their valid bit. The sum, the total, the exponent and the score word
       load only on their own enables.
   * - partition
     - FFT clock gate held open by ``fft_frames``
     - A valid FFT word reads only delay-line entries written by its own
       bin, and the valid bits stay low in idle cycles, so the extra clocks
       change no valid word.
   * - top
     - ``u_fold0``, bit 0 of the resampler's tap-sum row inverted
     - With two taps every weight is a multiple of 512, and the sum row and
       carry row add up to that sum plus 2^9. The carry row's bit 0 is
       always 0, so the sum row's bit 0 is too. Inverted, it adds exactly 1,
       which cannot carry a multiple of 2^9 past a multiple of 2^10, so the
       sample after the shift by 10 is unchanged.
   * - top, partition
     - W_8 multiplier, reset of the index pipeline lost
     - The pipeline shifts every cycle of the FFT clock, which runs during
       reset, and its input is stage 6's index register, held at 0 by the
       reset. Three of the at least 16 reset cycles fill it with 0 anyway.
       A stale index would also only reach stage 7 beside words whose valid
       bit is low.
   * - partition
     - scorer, reset of ``valid[4]`` and of ``valid[8]`` lost
     - During the at least 16 reset cycles the FFT's bin number is 0, so
       the ``first`` flags are 1 and the ``last`` flags 0 at every stage. A
       valid bit kept through the reset reaches stage 8 beside them. It
       overwrites the running sum, which the next bin's first term
       discards, and cannot start a score.

Not checked
-----------

No pair of ``ties`` has an exponent below 16, so a stuck bit of the total
below bit 16, in all four copies, shows only where two scores happen to be
that close. No near tie of scores that small was found. Only the default
draw was run at each level.
