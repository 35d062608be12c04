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

Power changes
-------------

The power plan (Power) and its first two changes were reviewed before
their first routed run was judged: the register rings of the FFT delay
lines of 16, 8 and 4 words (commit ``ee70bc3``), and the spectrum
registers in front of the selector, clocked only for the winning fold. The
review looked for function changes that the testbench would not see
(reset, stalls, framing error, the reset bypass, scan), for clock-gate
enables that reach their gate late at 1.2 GHz, and for new hold or skew
risk on the window path. It ran the testbench and the own tests on the
changed RTL, and three Verilator benches of its own: the ring FFT against
the shift-register FFT on one gated clock (20 seeds of 400,000 edges with
resets and stalls), the changed selector against the old one (12 seeds),
and a ring whose pointer was loaded with no bit or two bits set. Timing
figures in this table are estimates from Liberty tables, made before any
routed run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The 1,226 row flip-flops of each partition (21.5 % of its 5,699
       clock sinks) move behind a second clock gate, below ``u_fft_gate``.
       Most of the partition's present skew already lies between gated
       branches and ungated registers (specification, Clock trees), which
       indicates that the tree builder does not balance across gate levels. An
       ``ICGx1_ASAP7_75t_R`` cannot drive a row's 48 to 52 clock pins at
       the slew limit (its SS fall delay is 132 ps at 23 fF), so each row
       gets a gate and a buffer, estimated at 30 ps later than the other
       FFT leaves at SS and about 18 ps at FF. The partition's mean then
       moves by about 6 ps at SS and 4 ps at FF, and its latest sinks move
       by the full 30 ps. Release 1.1 has 1.2 ps of window input early
       margin at FF, E2 at +19.0 ps against its partition's mean at SS
       (limit 20 ps), latency within 3 ps of the statement and skew of
       56.7 ps over both levels. The top's balance is frozen to
       ``oronsay_vu-r9``'s pair order, so E2 keeps its old arrival and the
       window path (E2 to E3) loses the whole mean shift.
     - moderate
     - Route the partition with the rings, measure the clock-port latency
       again with ``make vu_fold-latency`` and update the statement in the
       specification (Clock-port latency). Rebuild the top's balance on
       the new statement and run flat timing and the clock figures before
       the rings are released. If the rows come out late, give the row
       gates their own skew target or place the row gates higher in the
       FFT tree, so that the rows meet the other FFT leaves.
     - Estimates from the Liberty table of ``ICGx1_ASAP7_75t_R`` and the
       ``oronsay_vu-r9`` run record. Measured on ``vu_fold-r8`` (rows
       behind the FFT gate): the tree builder delayed the other branches
       to match the rows, and the clock-port latency rose from 213.9 to
       280.4 ps at SS, far more than estimated. Fixed by the row gates on
       the free clock (commit ``f1dee4a``), measured in
       ``runs/vu_fold-r9.rst`` (203.5 ps at SS, 10 ps under the
       statement). The top has not been rebuilt on it.
   * - PR-2
     - Hold into the rows. The stage's input register, its delayed-word
       register and the index register reach every row's D through the
       feedback multiplexer alone (about two cells). They are launched
       from ``fft_clk`` leaves and captured about 18 ps later at FF behind
       the row gates (PR-1). Hold repair will then buffer many of the
       1,226 row D pins, which costs area and part of the clock power
       saving. The reverse paths (rows through the AND-OR read tree into
       the ungated output register) lose the same skew on setup through
       about four cell levels for 15 rows, which is small against
       833.3 ps. The power gain measured by ``make activity`` counts
       flip-flop clock pins only. It leaves out the 25 row gates and their
       buffers, which switch in every FFT cycle.
     - minor
     - Measure in the first routed run: hold buffers on ``g_row`` D pins
       (``make hold-account``), and sign-off's power with the row gates
       included. The first Changes row of the power document should be
       filled from that routed figure and not from the activity count. The
       hold-buffer share is 2.19 % against a limit of 8 %, so sign-off is
       not at risk.
     - ``vu_fold-r8``: the rows' write nets held no hold buffer (bit 5 of
       four rows of stage 3 read), and hold buffers rose from 2,544 to
       4,470, most of them on scan hops between rows; sign-off's power
       counts the row gates and their trees (``runs/vu_fold-r8.rst``).
   * - PR-3
     - The write pointer of a ring does not correct itself. If
       ``row_select`` holds anything but one bit, several rows are written
       together and the read multiplexer ORs them, which gives wrong words
       until the next ``rst_n``. Such a value can come from a scan load
       that is not followed by a functional reset, or from an upset. A
       shift register recovered after D cycles. With a ring of depth 16
       loaded with 0 or with ``15'h0101`` 100 edges after the reset, every
       one of the last 500 words differed from the shift register.
     - minor
     - Taken: ``row_select <= {row_select[ROWS-2:0], ~|row_select[ROWS-2:0]}``
       (one NOR in front of row 0). It gives the same sequence from one
       bit and returns to one bit within DEPTH - 1 edges from any value.
       With it, none of the last 500 words differed, and the FFT
       comparison below passed unchanged (five seeds).
     - Ring testbench with both pointer loads, run before and after the
       fix. FFT comparison with the fix, seeds 1 to 5.
   * - PR-4
     - FFT function under resets and stalls. A one-hot ring of D - 1 rows
       and an output register, clocked by one gated clock, holds the same
       words as a shift register of D words at every edge, whatever the
       pattern of clock edges. Only the contents left by a reset differ:
       every row takes ``write_i`` while the pointer is held at row 0. The
       stage flags the first DEPTH words of the first frame after a reset
       invalid (``held_valid`` clears in reset), so these words never
       leave as valid. ``u_fft_gate`` is open during reset, so the pointer
       is reset even when the FFT clock was stopped before.
     - none found
     - None.
     - FFT comparison, 20 seeds of 400,000 edges each. The runs mix frames
       of 128 with the clock running, the partition's gating (clock from
       sample 0 to the last output word, index counting on the ungated
       clock), 16 to 40-cycle resets with the clock running mid-frame, and
       resets with the clock stopped. Each run has 95 to 144 resets with
       the clock running, 47 to 75 with it stopped and 212,439 to 225,492
       valid words. Every run gave 0 valid and 0 data mismatches, and the
       raw differences are all in invalid words.
       Locked testbench, four-state run and gate-edge run as above.
   * - PR-5
     - The FFT clock stopped in mid-frame while the index keeps counting.
       In that case, in both the old and the new design, a stage's second
       half reads words written before the last reset and marks them
       valid. The two designs then give different garbage in the first
       frames after the reset (all mismatches fell before edge 750 of
       400,000). The partition never stops ``fft_clk`` in mid-frame, since
       the gate's enable holds ``fft_frames != 0`` from sample 0 to the
       last output word, and west-port stalls only delay whole windows.
     - none found
     - None for the rings. The stage assumes unbroken frames, and this is
       worth a sentence in the specification (Doppler FFT) in case the
       FFT gate's enable is ever narrowed.
     - FFT comparison with mid-frame clock stops (six seeds, five of them
       with mismatches in the first frames only).
   * - PR-6
     - Timing of the row gate enables. ``row_select[k]`` is launched on an
       ``fft_clk`` leaf and loads the 48 to 52 AND gates of the read
       multiplexer, one gate enable and the next pointer bit. It is about
       two buffer levels and one OR gate from the gate, within the ring's
       area. The ``~rst_n`` term comes from the partition's reset register
       at the south pins, through the tree that already reaches every
       synchronous reset (span up to about 150 um). Each partition adds 25
       enable loads to it. The ENA setup of ``ICGx1_ASAP7_75t_R`` is 57 to
       75 ps at SS for 5 to 80 ps slews. The estimated arrival is 250 to
       300 ps against about 808 ps.
     - none found
     - Check ``*/g_row*/u_row_gate*/ENA`` in the first routed run's setup
       report at SS.
     - Not run (read and estimated).
   * - PR-7
     - Timing of ``spec_wanted``. ``winner_due``, ``winner`` and ``select``
       in ``u_select`` pass through a 2:1 multiplexer and a 2-bit decode,
       then an AND with ``mouth_spec_valid`` and an OR with
       ``~core_reset_n``, to ``u_select_input.u_spec_gate``. That is about
       four cells. The selector and the four input registers share one
       fence 21.6 um high at the east end, so the new wire is short. The
       long wire of this enable is ``mouth_spec_valid`` from mouths 1 to 4
       (about 400 um from mouth 1). It already drove the same enable and
       now passes one more AND gate.
     - none found
     - If the routed run shows less margin than expected, register
       ``spec_wanted``. The winner is known one edge earlier
       (``winner_valid``), so a registered copy needs no new state.
     - Not run (read and estimated).
   * - PR-8
     - Selector function. ``next_select`` is exactly the next value of
       ``select`` outside reset, and the gates are open in reset.
       Therefore the register that ``east_data`` reads at an edge always
       took its word at the edge before, whenever ``spec_valid[select]``
       is high. Ties, bins in which a fold gives no score (``select``
       keeps the last winner, whose register stays clocked), resets and
       the port disabled behave as before. With ``scan_en`` high in the
       RTL the east register loads a spectrum register that was not kept
       up to date, so ``east_data`` then differs from the old design. In
       silicon that register takes chain data in shift, and the core reset
       clears ``east_data``.
     - none found
     - None.
     - Selector comparison, 12 seeds of 400,000 edges. The inputs are
       bins with scores 0 to 3 (ties in most bins), 441 to 681 bins per
       run with missing scores or dropped spectra, random valids, 31 to 50
       resets of 1 to 20 cycles, and the port toggled. ``east_valid`` and
       ``east_data`` agreed at every edge, held words included. A run with
       ``scan_en`` pulses shows the RTL difference above. Locked testbench
       runs ``ties``, ``resets`` and ``framing`` pass.
   * - PR-9
     - Scan. Every row gate takes ``scan_en`` as its test enable (through
       ``vu_fft`` and ``vu_fft_stage``, with ``SE`` in the gate's netlist
       view), and so does ``u_fft_gate`` above it, so every row gets clocks
       in shift. In capture with ``scan_en`` low, the row enables come from
       scan flip-flops (``row_select`` and the reset register) and are
       controllable. Under ``scan_mode`` the reset-synchroniser bypass
       changes nothing for the rows. The selector's new enable comes from
       scan flip-flops too. Shift hold between rows and ungated
       flip-flops on one chain gets the flow's repair with ``scan_en``
       free.
     - none found
     - Run ``make scan-sim`` on the first netlists with rings.
     - Read only. No netlist with rings exists, so the scan shift run was
       not made.

Scorer gate and delay balance
-----------------------------

Two further power changes were reviewed before their routed runs were
judged: a clock gate for the scorer's total, exponent and score word
(``u_scorer.u_total_gate``), and the top's delay balance, which now adds
BUFx8 SLVT to its masters, takes the pair of least power within 1 ps of
the smallest miss, and places each clock gate's delay behind the gate. The
review ran the testbench, the mutants, the four-state run and the gate
edge test on the changed RTL, and a Verilator bench of its own that runs
the old and the new scorer side by side behind their score gates (seeds 1
to 20, 400,000 edges each, with back-to-back and stalled bins, framing
errors, idle gaps, resets of 1 to 20 cycles and ``scan_en`` pulses). It
found no mismatch, and no edge at which an old enable loads while the new
gate is closed. The same bench fails on every copy whose gate enable drops
one of its terms. The balance was read, and its pair rules were simulated
in a script with the steps of ``oronsay_vu-r9``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-10
     - A delay behind a gate moves the gate's clock pin earlier by the
       whole delay, so its enable loses that much setup. The worst setup
       path of ``oronsay_vu-r9`` at SS ends on
       ``g_fold[0].u_dist/u_dist_gate/u_icg/ENA`` with +29.3 ps.
     - moderate
     - Read the enable slacks on the routed top. The flow's repair after
       the balance sees them.
     - ``oronsay_vu-r10`` (the balance before rows PR-11, PR-12 and
       PR-14): worst setup +73.5 ps at SS, on
       ``u_writer/g_slot[4].u_slot_gate/u_icg/ENA``.
   * - PR-11
     - ``set_routing_layers -clock`` binds only the clock nets that drive
       no clock pin, so it cannot move a leaf off M2 and M3, and the kit's
       own routing setup already stores M4 to M7 for those nets (shown on
       a small design of 60 flip-flops).
     - minor
     - The setting was dropped. The leaves' slew is judged on the routed
       top.
     - Shown on a small design. ``oronsay_vu-r10`` ran with the setting;
       its worst clock slew at TT, 61.2 ps, lies on a reader leaf that the
       leaf split left whole.
   * - PR-12
     - Aiming the first round at 90 % of each need leaves 5 to 8 ps that
       the finest step (13.0 ps at SS) cannot fill: in the simulation the
       mean miss rose from 1.34 to 3.35 ps.
     - minor
     - The first round aims one finest step short of each need.
     - At the clock-tree stage on vu_fold-r10's views, the mouths' distribution gates came out between +4.7/-5.8 and +13.9/-8.4 ps (SS/FF) from their target; not routed.
   * - PR-13
     - The power tolerance of 1 ps can cost each pair 1 ps of miss, while
       E2 of ``u_fold2`` stood at +19.0 ps at SS (limit 20).
     - moderate
     - Read E2 at every corner on the routed top.
     - Open: the clock figures (E2 at every corner) have not run on
       ``oronsay_vu-r10``.
   * - PR-14
     - The two runs of a pair were placed in the order of their masters'
       names, so a small buffer could drive a gate's whole tree.
     - minor
     - The wider master stands at the load end of both kinds of chain.
     - Scratch clock-tree runs with the pair order and its reverse on oronsay_vu-r9's placement gave the same 4_cts.odb (MD5 20941648).
   * - PR-15
     - The texts on the balance (this document's PR-1, the README's open
       items, the comments on the pair order) described the old rule.
     - minor
     - Brought up to the new rule.
     - This commit.
   * - PR-16
     - The total gate's enable repeats the scorer gate's enable, which
       already contains its own terms, and so lengthens its path.
     - none
     - Kept, so that the total gate passes no edge that the scorer's gate
       does not pass, by construction rather than by the contents of
       ``score_busy``. The enable's slack is read on the routed partition.
     - vu_fold-r11: sign-off slack passed with setup +8.5 ps at SS; the
       enable's own slack was not read apart.
   * - PR-17
     - The 162 registers behind the new gate change the partition's clock
       tree, so the stated clock-port latency and the hold repair change
       with it.
     - moderate
     - Measure the latency on the routed partition with the gate and state
       it before the top is built on it.
     - vu_fold-r11: latency 213.1 / 167.0 / 143.6 ps, now stated; 559
       more hold buffers, hold +2.4 ps at FF. No top on these views yet.
