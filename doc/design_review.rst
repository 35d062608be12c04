Design review
=============

The plan was reviewed against the requirements before design work began,
and again when the cases of a second reading came in. Each row gives the
failing case as it stood in the plan, its severity, the fix that the
specification now carries, and the test or run that covers it. Runs that
have not been made yet are marked as such.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Tree skew of 60 ps plus late E2 registers and early capture
       registers spread clock arrivals over 120 ps, against 100 ps. A
       partition routed 20 ps late also cancels the E2 offset on its 256
       boundary paths.
     - serious
     - One offset only: E2 clocked 20 ps late at SS, counted inside the
       budget. Capture registers sit at the mean. Partition input hold
       budgets assume no offset. Replaced at closure: no offset, E2 is
       balanced to its partition's mean (specification, Clock trees).
     - ``make flat-timing`` and ``make clock-figures`` on ``vu_fold-r5``
       with ``oronsay_vu-r4``: E2 to E3 hold +81.7 ps (SS) and +4.1 ps
       (FF); E1 to E2 hold -7.0 ps (SS) and -11.8 ps (FF), a miss; skew
       over both levels 275.5 ps, a miss; E2 offset -1.6 to +33.0 ps.
   * - DR-2
     - Truncating abs(X)^2 to its top bits scored every target below about
       64 LSB as zero, so the tie rule sent weak targets east as fold 0.
     - serious
     - Floating-point score with a normalised mantissa and an exact
       accumulator, compared exponent first.
     - Bench run ``test=weak`` and the model's weak-target check.
   * - DR-3
     - With the range time origin at the first fast-time sample, a target
       midway between two bins appears with opposite signs in them, and
       real interpolation weights null it.
     - serious
     - Taps an odd number of bins from bin r are negated and the sum is
       rotated by exp(-j pi s).
     - Bench run ``test=migrate`` and the model's migrating-target check.
   * - DR-4
     - Ring slots that restarted at every beam let the next beam overwrite
       bins that the last windows of the previous beam still read.
     - serious
     - Slots follow a running bin count that only the core reset
       restarts, and the beam position travels with each bin.
     - Bench run ``test=long_beams`` (beams of 8, 1,000 and 1,024 bins at
       full rate, word for word, 128 cycles a bin).
   * - DR-5
     - A length change in mid-beam left bins in no beam, and an early or
       late ``west_first`` deadlocked the ring or mixed two beams.
     - serious
     - Beam configuration latched at the beam's first sample, walk carried
       with the window, defined outcomes for early and missing
       ``west_first`` with a sticky framing error.
     - Bench run ``test=framing``.
   * - DR-6
     - A toggle request made the outcome of each reset depend on the number
       of past updates.
     - serious
     - Four-phase request and acknowledge, each reset returning only its
       own side to idle.
     - Bench run ``test=resets``.
   * - DR-7
     - A full-scale tone rotated by a twiddle overflowed the FFT word.
     - serious
     - A full-scale input fills half of the resampler's 21-bit output,
       which leaves a guard bit.
     - Bench run ``test=fullscale`` and the model's width assertions.
   * - DR-8
     - Single-cycle 16 x 12 products would not close at SS within the SLVT
       limit.
     - serious
     - No product wider than 8 x 8 completes in one cycle, complex
       multipliers take four stages.
     - Run ``vu_fold-r3``: -22.9 ps at SS after placement with scan flops,
       clock gates, 5 % OCV and 25 ps uncertainty, 21.8 % SLVT.
   * - DR-9
     - The top's share of the IR-drop limit failed at the planned power
       density with bumps 50 um apart.
     - serious
     - Bump map derived from a drop estimate, about 35 um apart on each
       rail and 27 um over the banks, given to sign-off as power sources.
     - Sign-off ``ir``: top 1.27 % (``oronsay_vu-r3``), partition 2.89 %
       on VDD and 3.34 % on VSS (``vu_fold-r5``), a miss; ``make
       ir-combined``: 3.62 to 3.69 % on VDD and 4.51 to 4.61 % on VSS
       against 3 %, a miss that the partition's own drop causes.
   * - DR-10
     - Output pins in the southern 40 um of the partition's east edge ran
       under the spectrum macros' halo.
     - minor
     - Outputs in the southern 35 um.
     - The floorplan check in CI (pin sides and keep-outs), passing on
       the placement of ``vu_fold-r5``, whose routed layout passes sign-off's
       placement, routing and drc checks.
   * - DR-11
     - The spectrum readout delay was bounded at 17 cycles, while the
       real bound is 23.
     - minor
     - Readout starts D cycles after the last write, D below 24.
     - Assertion in the spectrum buffer, active in every bench run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A 450 ps clock insertion seemed to leave no time for the east
       outputs (420 ps) and ``west_ready`` (350 ps), if the port budgets
       counted from the ``clk`` pin.
     - none
     - No design change. Port budgets count from the mean clock arrival at
       the block's registers, and the SoC delivers the interface clock
       balanced to that arrival. The integration notes state the block's
       clock latency for that purpose.
     - Sign-off ``sdc`` and ``slack`` on the port paths of the top. Not run
       yet (needs the top's clock tree).
   * - DR-13
     - A 6-bit score exponent overflows for any target above about 7% of
       full scale, so strong targets of the right fold can lose.
     - serious
     - Score exponent widened to 7 bits [31:25] with a 25-bit mantissa
       [24:0]. The largest sum (about 2^117) fits.
     - Model check of a full-scale migrating target against unbounded
       arithmetic, and bench run ``test=fullscale``.
   * - DR-14
     - An update during the core reset left the request high, and a second
       update could rewrite the shadow register while the core copied it.
     - serious
     - The shadow never changes while the request or the synchronised
       acknowledge is high. A later update waits in a pending register and
       is applied once both are low.
     - Bench run ``test=resets`` (update held pending during the core
       reset).
   * - DR-15
     - Clock gates closed during reset kept synchronously reset registers
       from ever being cleared, so stale valid bits could reach the east
       port.
     - serious
     - Every functional clock-gate enable is forced on while the
       synchronised reset is asserted. The minimum reset length includes
       those edges.
     - Gate-level simulation from random start states (sign-off
       ``gatesim``) and the four-state reset simulation. Not run yet.

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The partition came out at 118.4 x 153.4 um instead of 82 x 107 um,
       so a strip sized by its routing gave a 2.38 : 1 outline, and a strip
       stretched to 1.6 : 1 with rows everywhere did not place.
     - serious
     - The strip grows to the 1.6 : 1 outline, and the top's logic is kept
       in a 64 um band under the partitions, the rows below it removed.
     - Runs ``oronsay_vu-r1``, ``oronsay_vu-r2a`` and ``oronsay_vu-r2``.
   * - DR-17
     - With only the first stage of the reset synchroniser clearing
       without a clock, a ring update in the first ``ring_clk`` cycle of a
       ring reset was still applied.
     - serious
     - Both stages clear without a clock. They stay off the scan chains,
       and ``scan_mode`` bypasses them.
     - Bench run ``test=resets`` and the bypass run ``test=fullscale
       +bypass``.
   * - DR-18
     - One port enable, formed in the reset controller, reached both
       ``west_ready`` and ``east_valid`` across the strip and missed their
       budgets by up to 44.8 ps.
     - serious
     - A register beside each port copies the enable, so the ports close at
       the first edge after ``rst_n`` falls.
     - Runs ``oronsay_vu-r1`` and ``oronsay_vu-r2``, bench run
       ``test=resets``.
   * - DR-19
     - At two taps the partition has about 61,000 cells, twice the planned
       30,000, because every product is built from registered 8 x 8 parts.
     - minor
     - No change to the function. TAPS stays at 2 and the specification's
       size table gives the figures.
     - Run ``vu_fold-r3``.

Closure review
--------------

The closure plan (clock trees of both levels, the partition's grid, no E2
offset, scan chains in the top's RTL) was reviewed against the
requirements from the changed sections of the specification alone. The
reviewer worked the failing cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - With the routed partition 20 ps off its stated latency, the
       partitions' spread of sinks (200 to 246 ps at SS), half a delay
       step and a top group's own spread, skew over both levels reaches
       74.5 ps plus that spread at SS, so 100 ps holds only if a group
       spreads by less than 25 ps. TT is not in the buffer count.
     - serious
     - The statement is measured on the routed partition itself, so its
       error is the transition at the pin only. The clock figures script
       judges skew over both levels at SS, TT and FF.
     - ``make clock-figures`` on ``vu_fold-r7`` with ``oronsay_vu-r9``
       (routed): skew 56.7 / 46.8 / 49.6 ps at SS / TT / FF (77.0 / 67.6 /
       63.0 ps with ``oronsay_vu-r8``).
   * - CR-2
     - E2 balanced to the stated latency, not to the partition's measured
       mean, can be 27 ps early at FF, more than the 20 ps allowed, and
       the partition's ``-min 0`` then rests on the mouth-to-pin wire.
     - serious
     - The E2 offset is judged in flat timing against the partition's
       measured mean at every corner, and E2 to E3 hold in flat timing.
     - ``make clock-figures`` on ``vu_fold-r7`` with ``oronsay_vu-r9``:
       E2 -10.8 to +19.0 ps at SS, -11.8 to +3.1 ps at TT, -11.7 to -3.2
       ps at FF. Flat timing: E2 to E3 hold met, and the earliest window
       bit changes 1.2 ps after the mean at FF (``oronsay_vu-r8``: E2
       -20.1 ps and window bits 5.4 ps early at FF).
   * - CR-3
     - One buffer count for SS and FF leaves a residual that grows with
       the delay needed, and a 23 ps step cannot bring the partitions'
       means within 10 ps if their pins differ.
     - minor
     - The partition trunk is symmetric, so its pins need no step; the
       clock figures script judges the means' spread.
     - Routed, ``oronsay_vu-r9`` after its trunk trim: means 4.0 / 2.6 /
       4.5 ps apart at SS / TT / FF (``make clock-figures``). The
       balance's delays are now pairs of two masters' counts, with finer
       steps than one 23 ps buffer.
   * - CR-4
     - E1 to E2 hold at mouth 2, directly above the banks, needs repair of
       about 270 paths if E2 comes 27 ps late on E1 at FF.
     - minor
     - Hold is repaired in the flow at SS and FF after the balance, and
       the hold-buffer account gives the count of that class.
     - Sign-off of ``oronsay_vu-r9``: hold +5.2 ps. Flat timing: E1 to E2
       hold +6.3 ps at FF; the hold-buffer account counts 29 buffers on E1
       to E2, all at mouth 2.
   * - CR-5
     - The port registers (E3) sit up to 33 ps after the partition's mean,
       so its input hold repair against ``-min 0`` needs about 40 ps on
       each window input at FF.
     - note
     - Repaired in the partition; counted in the hold-buffer account.
     - Sign-off of ``vu_fold-r7``: hold +0.7 ps at FF. Hold-buffer account:
       1,414 buffers on the window inputs.
   * - CR-6
     - The output ``-min 0`` assumes capture registers with no clock
       offset, but they share the groups' residual.
     - minor
     - The capture registers are judged with every top sink in the skew
       and in flat hold through the partitions' outputs.
     - Sign-off of ``oronsay_vu-r9`` (hold through the partitions'
       views) and flat timing on ``vu_fold-r7`` with ``oronsay_vu-r9``:
       output ``-min`` met at every partition (+3.9 ps at FF).
   * - CR-7
     - The drop is stated for the 32 x 46 register file only; the other
       register files, the logic, the boundary between the levels' drops
       and the source of the power densities are not stated.
     - minor
     - Sign-off's ir at each level and ``make ir-combined`` over both give
       the worst point of each rail.
     - Sign-off ir: ``vu_fold-r7`` 0.84 % / 0.84 %, ``oronsay_vu-r9``
       0.98 % / 1.18 %; ``make ir-combined``: at most 1.36 % / 1.76 %.
   * - CR-8
     - E2 sits on a gated root: a ``win_valid`` behind a gate that the
       incoming valid enables could never return to 0.
     - note
     - E2's gate opens on its input valid, its own ``win_valid`` or reset,
       so the edge after the last valid word clears ``win_valid``. The
       change moves clock edges only, and the cycle count is unchanged.
     - Bench runs in sign-off of ``oronsay_vu-r9``; the window probe on the
       netlists of ``vu_fold-r7`` and ``oronsay_vu-r9``: 4 cycles in every
       partition.
   * - CR-9
     - Figures without a derivation: placement against routed latency,
       the pin transition at SS only, the r4 window arrival (315 + 100 is
       not 429), the five mouths against four E2 registers.
     - note
     - The specification now gives the routed statement with its
       transition, and mouth 4 holds only the capture register of
       ``u_fold3``.
     - Specification, Partition timing and Clock trees.
