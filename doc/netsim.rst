Netlist simulations
===================

Three simulations check properties of the gate-level design that the RTL
bench cannot see: that every scan chain of the top shifts through exactly
the flops that the chain reports list, that no control output or clock-gate
enable is unknown once the resets have acted, and that the window path from
a cube bank read (E0) to the resampler input register (E4) takes the same
number of cycles in every partition. They simulate the top netlist with four
instances of the partition netlist, the kit's cell models and the project's
register-file models, in Icarus Verilog with four-state values.

Netlists and cell models
------------------------

Every run takes its netlists and chain reports from make variables, so that
the same targets serve the placed and the final netlists.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TOP_NETLIST``
     - the top's sign-off layout netlist
   * - ``FOLD_NETLIST``
     - the partition's sign-off layout netlist
   * - ``TOP_CHAINS``
     - the top's two chain reports from scan stitching (chains 0 to 7, and
       chain 8 of the ring)
   * - ``FOLD_CHAINS``
     - the partition's chain report from scan stitching
   * - ``WINDOW_BOUND``
     - 4 cycles
   * - ``XSTATE_NETLIST_EDGES``
     - 1,300 edges

A missing netlist, report or cell model stops the run with a failure. The
kit ships Verilog models for its RVT cells only. A cell of the LVT or SLVT
flavour is simulated with the model of its RVT twin under its own name,
since the flavours differ in timing only. Each model keeps the kit's
function section. Its timing section (specify block, timing checks and the
gates that only form their conditions) is left out, and the delayed inputs
that the timing checks would drive are tied to the inputs, which is what a
zero-delay run gives them anyway. The left-out gates serve only the timing
checks, which a zero-delay run does not make.

Every flip-flop output changes 1 ps after its clock edge, and every other
cell has zero delay. Without that delay a flop that sits deeper in the clock
tree than its neighbour takes the neighbour's new value on the same edge. On
the netlists with clock trees, chains 2 and 3 of the top then measured 3,181
flops instead of 3,183 and 3,182, with unchanged polarity, which marks a
race rather than a missing flop.

The runs use Icarus because Verilator 5.046 does not give the kit's
table-defined flip-flops non-blocking behaviour. In a trial, a bit passed
through three chained ``SDFHx1`` cells on one clock edge, and the scan
chains of the top then measured about half their length. Icarus shifts the
same chains correctly.

Scan shift
----------

``make scan-sim`` holds ``scan_mode`` and ``scan_en`` at 1, runs ``clk`` and
``ring_clk`` in phase at 100 MHz, and drives each of the nine ``scan_in``
bits with its own pseudo-random sequence, in which one bit in sixteen is a
one. The sparse pattern keeps the logic behind the chains quiet. On the placed
netlists, a run with even ones and zeros had reached only 2,400 of its 3,503
edges after 9 minutes, against 6.7 minutes for the whole sparse run. The
bench records ``scan_in`` and ``scan_out`` at every edge, with ``scan_out``
read just before the edge, for the longest chain plus 320 edges.

The expected length of top chain c is the number of flops in the top's own
segment plus the length of chain c in each partition that the report says it
threads. The expected polarity follows from the last flop of each segment
(each ``SDFH`` stores the inverse of its scan input on ``QN``) and from the
buffer or inverter at the segment's end. The check fits a delay and a
polarity to the last 256 edges of the trace. It passes only when exactly one
delay fits, it equals the expected length, the polarity agrees, and every
``scan_out`` bit after the chain has filled is known and equal to the
delayed input.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment
     - Each partition
     - Expected
     - Measured
   * - 0
     - 338
     - 710
     - 3,178, +
     - 3,178, +
   * - 1, 3, 4, 6
     - 338
     - 711
     - 3,182, +
     - 3,182, +
   * - 2, 5, 7
     - 339
     - 711
     - 3,183, +
     - 3,183, +
   * - 8 (ring)
     - 89
     - none
     - 89, +
     - 89, +

Four-state run after reset
--------------------------

``make xstate-sim`` runs one bench twice, on the RTL and on the netlists.
Every register starts unknown. After four ``clk`` edges both resets fall
together and are held for five ``ring_clk`` periods (60 ``clk`` cycles),
then released. The ring is loaded with enable 1, length 8 and walk 1,024,
and one beam of eight bins of random samples is offered at the west port.
Edges are counted from the fall of ``rst_n``, edge 1 being the first rising
edge of ``clk`` after it. Every check holds from its edge to the end of the
run.

.. list-table::
   :header-rows: 1

   * - Signal
     - Checked from
     - Rule
   * - ``scan_out``
     - the start
     - 0, since ``scan_mode`` is 0
   * - ``west_ready``, ``east_valid``
     - edge 1
     - known, and 0 until ``rst_n`` rises
   * - ``east_data``
     - edge 4
     - known
   * - ``ring_out``
     - third ``ring_clk`` edge after ``ring_rst_n`` falls, the first at
       which the ring's registers take the reset
     - known
   * - enable of every clock gate (39 at the top, 4 in each partition)
     - edge 3
     - known, and 1 until edge 5 after the release of ``rst_n``, the last
       edge at which the core registers take the reset

The gate enables must be 1 while the reset is in effect because every clock
gate is held open then (Oronsay-VU specification, section Resets). On the
RTL the enables are those of the ``vu_clock_gate`` instances, and on the
netlists the ``ENA`` pins of the ``ICG`` cells, found in the netlists. Both
lists hold 55 gates.

The RTL run lasts 2,700 edges, and all 1,024 samples and 1,024 east words
pass. Icarus does not take the two concurrent assertions of the spectrum
buffer, so they are left out of this run. The netlist run ends at edge
1,300, when the first window has entered the partitions but no FFT output
has reached a scorer yet. A netlist run of 2,700 edges fails at edge 1,515.
There the scores of all four partitions are unknown, which makes the
selector's ``east_valid`` and ``east_data`` unknown. The cause is the first
load of the scorer's accumulator. Its segment registers have no reset, and
for the first term the netlist computes a bit as ``(QN | 0) & ~QN`` of its
own register. That is 0, but four-state gate models give it as unknown. The
RTL gives the same register no influence, and the equivalence of netlist and
RTL is left to sign-off. The longer netlist run is therefore not part of
``xstate-sim``. It can be repeated with ``XSTATE_NETLIST_EDGES=2700``.

On ``vu_fold-r11`` with ``oronsay_vu-r11`` both runs passed with the same
figures: ``west_ready`` and ``east_valid`` known from edge 1, the gate
enables from edge 3, ``east_data`` from edge 4 and ``ring_out`` from the
third ``ring_clk`` edge.

A missing reset term in a clock-gate enable is caught as follows. In the RTL
with ``~reset_n`` removed from the resampler and FFT gates of ``vu_fold``,
the enables are unknown at edge 3 only. At edge 4 the simulator treats the
unknown gated clock as a rising edge, the flops behind the gate take their
reset, and the enables become 0. The four-state RTL run alone therefore sees
one unknown cycle, and the rule that the enable is 1 during reset fails on
every cycle of the reset. In the partition netlist with the reset term
removed from the resampler gate's enable, the cell models turn the unknown
clock into unknown flops, and the enable stays unknown for the rest of the
run, as do ``east_valid`` and ``east_data``.

Window latency probe
--------------------

``make window-probe`` configures one beam (enable 1, length 8, walk 0) and
sends eight bins of zero samples in which only chirp 37 of bin 0 is
``0xffffffff``. Bin 0 lies in the lower half of cube bank 0. With walk 0,
tap 0 of every partition reads lane 3, the lane of bin r, so the marked word
reaches tap 0 of the resampler input register in window 0 only. The probe
watches, in the middle of each cycle, the read enable and address pins of
bank 0 (E0 is the next edge when they hold 1 and address 37) and the ``QN``
pins of the 32 tap 0 flops ``u_resampler/tap_e4[31:0]`` in each partition.
Since the word's neighbours are zero, the marked word flips all 32 flops at
once, whatever polarity each flop stores. The latency of a partition is the
edge of that flip less the last E0 before it.

The probe fails when a probed instance is missing from a netlist, when bank
0 never reads the address, when E0 does not fall on edge 6 + 128 n + 37 from
the release of ``rst_n``, when tap 0 moves in any other way, when the word
never arrives, or when a latency exceeds ``WINDOW_BOUND`` or differs from
that of ``u_fold0``.

.. list-table::
   :header-rows: 1

   * - Partition
     - E0 to E4
   * - ``u_fold0``
     - 4 cycles
   * - ``u_fold1``
     - 4 cycles
   * - ``u_fold2``
     - 4 cycles
   * - ``u_fold3``
     - 4 cycles

E0 fell on edge 1,195 after the release, slot 9, chirp 37.

Clock-gate edges
----------------

``make gate-edges`` counts the rising edges that every clock gate passes in
the workload case and compares each count with the gate's rule
(specification, section Clock gating), on the RTL in Verilator and on the
netlists in Icarus. On the netlists every flip-flop and latch starts at 0,
and so does every entry of the FFT's delay-line register files, while the
cube banks and the spectrum buffer start unknown. ``rst_n`` is low from
time 0, as at power-up, because a reset synchroniser whose model starts
with ``rst_n`` high starts unknown and passes the unknown to every
partition's reset for a few edges.

The delay lines read entries that no frame has written yet into words that
leave as invalid. The netlist forms the sign bit of stage 3's feedback as
``A & ~A`` of such a word, which is 0 for every known input and unknown in
four-state gates, so with unknown delay lines all four partitions' first
scores and the selector's gates in the first bin came out unknown (6,016 of
6,144 east words, with ``vu_fold-r11`` and ``oronsay_vu-r11``). With every
start state known, the first 283 east words equal the case's, with the
delay lines filled with ones or with zeros.

Runs that must fail
-------------------

Each ``-fails`` target passes only when every run it makes fails with the
expected message.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Message
   * - ``scan-sim-fails``
     - partition netlist in which the flop after position 100 of chain 3
       takes its scan input from position 100's scan input
     - chain 3 measured 3,178 flops instead of 3,182
   * - ``scan-sim-fails``
     - missing partition netlist
     - the netlist is missing
   * - ``xstate-sim-fails``
     - RTL without ``~reset_n`` in the resampler and FFT gate enables
     - enables unknown at edge 3, then 0 during reset
   * - ``xstate-sim-fails``
     - partition netlist whose resampler gate enable has lost the reset
       register's term
     - enables unknown from edge 3 to the end
   * - ``xstate-sim-fails``
     - RTL and netlist runs with ``rst_n`` never asserted
     - ``west_ready`` and ``east_valid`` unknown from edge 1
   * - ``window-probe-fails``
     - a bound of 3 cycles
     - ``u_fold0`` takes 4 cycles
   * - ``window-probe-fails``
     - top netlist with one more register on lane 3 of ``u_fold2``
     - ``u_fold2`` takes 5 cycles, ``u_fold0`` 4
   * - ``window-probe-fails``
     - partition netlist without the instance ``tap_e4[7]``
     - the probe net is not found

Runs made
---------

Two pairs of netlists were simulated, both written from the flows'
databases. The placed pair holds the partition after detailed placement and
the top after global placement, with ``vu_fold`` as a macro, both with their
chains stitched. The clock-tree pair holds both levels after clock tree
synthesis. The chain reports come from scan stitching at placement and
serve both pairs. The routed and final netlists have not been simulated yet.
Every figure above is the same on both pairs, with the flip-flop delay in
place. The ``-fails`` targets and the netlist run of 2,700 edges were made
on the placed pair before the delay was added, and again on the clock-tree
pair with it. The times are for the clock-tree pair, with up to two other runs
beside each.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``scan-sim``
     - pass, 9 chains
     - 10.0 minutes
   * - ``scan-sim-fails``
     - pass
     - 10.5 minutes
   * - ``xstate-sim``, RTL
     - pass
     - 5 seconds
   * - ``xstate-sim``, netlists
     - pass, 1,300 edges
     - 63 seconds
   * - netlist run of 2,700 edges
     - fails at edge 1,515, scorer accumulator as above
     - 9.5 minutes
   * - ``xstate-sim-fails``
     - pass
     - 6.8 minutes
   * - ``window-probe``
     - pass, 4 cycles in every partition
     - 56 seconds
   * - ``window-probe-fails``
     - pass
     - 2.3 minutes

Not covered
-----------

- The cells have no delay but the 1 ps at flip-flop outputs, and wires have
  none. Clock skew, hold and the timing of ``scan_en`` are left to static
  timing.
- The scan run checks shifting only. Capture, the order of flops inside a
  chain and a swap of two flops are not checked, and the flops off the
  chains (the first stages of the data synchronisers and the reset
  synchronisers) are not exercised.
- The four-state netlist run stops before the first scorer output, so
  unknowns from later stages of the partitions are checked on the RTL only.
  The RTL run treats an unknown clock edge as a rising edge, so a fault
  behind a clock gate may show there for one cycle only.
- The gate list of the RTL run is written by hand. A clock gate added to the
  RTL is not checked until it is added to the list.
- The window probe measures tap 0 with walk 0, for one window and lane 3
  only. The other lanes, the tap-select multiplexer at other selects and
  ``win_valid``, ``win_chirp`` and ``win_walk`` are not measured.

Routed netlists
---------------

On the closure pair, within ``make own-checks``: ``make scan-sim``,
``make xstate-sim`` and ``make window-probe`` ran on the sign-off
netlists of the routed ``vu_fold-r7`` and ``oronsay_vu-r9`` (commit
``1dcc1f3``, the four partitions as instances of ``vu_fold-r7``'s
netlist), as on ``oronsay_vu-r8`` before. All nine chains shift with the lengths and polarities of the
chain reports, 3,178 to 3,183 flops for chains 0 to 7 (711 in each partition) and
89 for the ring chain; every control output and all 55 clock-gate enables
are known after reset, on the RTL and on the netlist; and the window
latency is 4 cycles in all four partitions. The bench's output latency
(179 cycles, the figure that sign-off records) and its throughput (128
cycles a bin, from ``test=workload``) come from sign-off's ``bench`` and
``gatesim`` of ``oronsay_vu-r9``; ``gatesim`` passes all twelve tests on
the top's synthesised and final netlists. Its report does not say which
view of the partitions it links, and that was not read further.

Earlier, ``make scan-sim`` was run on the sign-off netlists of the routed
``vu_fold-r5`` and ``oronsay_vu-r4`` (9 minutes 41 seconds), and ``make
xstate-sim`` and ``make window-probe`` on those of ``vu_fold-r5`` and
``oronsay_vu-r3``, with the same outcome.
