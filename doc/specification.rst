Oronsay-VU specification
========================

Oronsay-VU resolves Doppler folding in the range-Doppler processing of an
imaging radar. A target whose radial velocity lies outside the unambiguous
interval moves across range bins during a frame. The block receives
corner-turned range-FFT samples, one range bin of 128 chirps at a time, and
tests four fold hypotheses (folds -1, 0, +1 and +2) side by side. Each
hypothesis straightens the range walk that its fold implies, takes a
128-point Doppler FFT and scores the spectrum by the sum of the fourth
powers of its magnitudes. The most compact spectrum, which has the highest
score, names the fold, and its spectrum is sent to the CFAR detector.

The SoC holds two instances, each covering 192 beams of 1,024 range bins
per 40 ms frame. One range bin is processed every 128 cycles of the
1.2 GHz core clock.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``oronsay_vu``
     - one
     - input skid buffer, cube writer, eight cube banks, window reader,
       four distribution registers, output capture and selector,
       configuration ring, reset synchronisers
   * - ``vu_fold``
     - ``u_fold0`` to ``u_fold3``, fold = index - 1
     - port registers, resampler, Doppler FFT, scorer, spectrum buffer

``vu_fold`` is hardened once and placed four times. Its parameter ``TAPS``
(2 to 4) sets the number of resampler taps and is never overridden by the
top.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Reaches
   * - ``clk``
     - 833.3 ps
     - 10 ns
     - every register and SRAM of both levels except the ring
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the configuration ring at the top

The two clocks are asynchronous. In mode ``shift`` the input ``scan_en``
is held at 1 and both clocks run at 100 MHz. Setup is checked at the slow
corner (SS, 0.63 V, 100 C) and hold at SS and FF, with 25 ps of setup and
8 ps of hold uncertainty.

Word formats
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Fields
   * - west sample (``west_data``)
     - 32
     - I [31:16], Q [15:0], two's complement
   * - window lane p (``win_data[32p+31:32p]``)
     - 32
     - the west sample of bin r-3+p, or zero outside the beam
   * - partition score (``out_score``)
     - 32
     - exponent E [31:25], mantissa M [24:0], value M x 2^E
   * - partition spectrum (``out_spec``)
     - 38
     - I [37:19], Q [18:0], two's complement
   * - east word (``east_data``)
     - 48
     - I [47:29], Q [28:10], fold [9:7] (two's complement), Doppler bin [6:0]

Slots and the running bin count
-------------------------------

Everything runs in slots of 128 cycles counted by one free-running chirp
counter at the top. The counter restarts only at the core reset. Counting
the first rising edge of ``clk`` at which ``rst_n`` is sampled high as
edge 1, the cube banks latch the window read address of chirp c of slot n
at edge ``6 + 128 n + c`` (n = 0, 1, ...). This edge is E0 of that chirp.
A slot carries exactly one window (bin) or is empty. Every partition
receives the same ``win_chirp``, also in empty slots.

Input bins are numbered by a running count that only the core reset
restarts. ``west_first`` never restarts it, so beams follow each other with
no gap. Bin b is stored in ring slot q = b mod 16, in cube bank q mod 8,
in half q div 8 (bits [31:0] for half 0, bits [63:32] for half 1), at
address = chirp.

Beam framing
------------

A beam is a run of consecutive input bins with one configuration. Beam
length L (8 to 1,024 bins), enable and walk rate are copied from the core
configuration registers when a beam starts, and hold for the whole beam.
A beam starts in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``west_first`` with chirp 0 of a bin, while no beam is open or the
       open beam has received exactly L bins
     - a new beam starts with this bin
   * - ``west_first`` with chirp 0 of a bin, while the open beam has
       received fewer than L bins (early)
     - the open beam ends with the previous bin, a new beam starts with this
       bin, and the framing error is set
   * - chirp 0 of a bin without ``west_first``, while the open beam has
       received exactly L bins (missing)
     - a new beam starts with this bin, and the framing error is set
   * - ``west_first`` with any chirp other than 0, also before the first
       beam
     - the flag is ignored and the sample is taken as an ordinary sample,
       and the framing error is set
   * - samples while no beam has been opened since the core reset
     - accepted and discarded, with no error

The chirp of a sample is the number of samples taken at the west port since
the core reset, modulo 128, counting samples before the first beam and in
disabled beams. The bins of a beam whose enable is 0 are accepted and
discarded. They take no ring slot, no running bin number and no window, but
they count towards the beam's length, so early and missing ``west_first``
are detected in disabled beams too. The framing error is
sticky and is read back through the ring. It is cleared by the core reset,
or by a configuration update whose clear bit is 1 and which reads the
error back as 1 (section Configuration ring).

Cube writer and window reader
-----------------------------

The writer accepts one sample a cycle behind a two-entry skid buffer.
``west_ready`` is low while the ring has no free slot for the next bin of
an enabled beam, and while the core reset is in effect (section Resets). A
sample taken at edge t is written into its bank at edge t + 2. A bin is
complete when its chirp 127 is written. Bin b may be written once window
b-13 has been read in full, so the writer runs up to eight bins ahead of
the reader.

Window r is the window of bin r. Its lanes hold bins r-3 to r+4 (lane p
holds bin r-3+p). A lane is in the beam when its bin belongs to the same
beam as bin r. Lanes outside the beam are forced to zero.

At each slot boundary the reader starts window r, where r is the oldest
bin not yet read, when every in-beam bin of that window is complete.
Otherwise the slot is empty. The highest bin that window r needs is
r + min(4, K - 1 - k), where k is the position of bin r in its beam and K
is the number of bins that the beam received. K is L, or fewer when an
early ``west_first`` cut the beam short. A bin counts as complete for a
slot when its chirp 127 was written at least 4 edges before E0 of chirp 0
of that slot, which is when it was taken at the west port at least 6 edges
before. A cut counts for a slot by the same rule, when the next beam's
first sample was taken at the west port at least 6 edges before E0 of
chirp 0 of that slot. The lanes after a cut are masked by the cut itself,
so every bin of a cut beam is read once the cut counts, even when no
enabled bin follows it.

For each ring slot the writer keeps two counts for its bin, the bins of the
same beam before it (up to three) and after it (up to four, its tail),
which give the reader its lane mask and the highest bin that the window
needs. The tail is set from L when the bin starts. A cut rewrites
the tails of the cut beam's last slots, up to four, one edge after the
writer takes the next beam's first sample.

Only the banks that hold in-beam lanes are read. Lanes outside the beam
are forced to zero, ``win_data`` is zero in empty slots, and ``win_walk``
keeps the last window's value (0 after the core reset).

A cube bank is never read and written in one cycle at one address in the
same half, because of the writer's distance rule and because a bank is read
only for in-beam lanes. (Without the second rule, the lane after the last
bin of a beam could be the next beam's bin, still being written.) A read and a write in
different halves of one address are allowed, and the read returns the
contents that the half held before the write.

The walk rate of the beam travels with each window as ``win_walk``.

Window path
-----------

The window path is four cycles long in every partition.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - E0
     - cube bank latches the read address
     - banks, strip centre
   * - E1
     - window register: half select, rotation to lane order, beam mask
     - beside the banks
   * - E2
     - distribution register, one for each partition
     - top, at the partition's channel mouth
   * - E3
     - partition port register
     - partition, at the west pins
   * - E4
     - resampler input register, after the tap-select multiplexer
     - partition

``win_valid``, ``win_chirp`` and ``win_walk`` travel with the data through
the same registers.

E2 is clocked with the registers of the partition that it feeds, with no
offset of its own: the top delays the root of each mouth's tree until its
registers meet the partition's mean clock arrival (section Clock trees).
E1 to E2 runs inside the top, and E2 to E3 crosses into the partition,
whose input hold budget counts from that mean.

Resampler
---------

For chirp m (``win_chirp``) of a window, the shift in bins is
s = fold x walk x (m - 64) / 2^16, where walk is ``win_walk`` (unsigned)
and fold is ``cfg_fold`` (-1 to +2). The partition forms
S = fold x walk x (m - 64) as an exact integer in units of 2^-16 bin,
incrementally from chirp to chirp, since a 16 x 7 product is wider than
the design allows in one cycle.

Tap t (t = 0 to TAPS-1) lies at offset d_t = f + t - c bins from bin r, with
f = floor(S / 2^16) and c = floor((TAPS - 1) / 2), so it reads lane
3 + d_t. S is first clamped to [f_min x 2^16, (f_max + 1) x 2^16 - 1],
where f_min = c - 3 and f_max = 4 - (TAPS - 1 - c), so that every tap stays
inside lanes 0 to 7. The phase is p = S[15:11] (0 to 31).

The range FFT upstream puts the time origin at the first fast-time
sample, so the phase of a point target turns by about pi from one range
bin to the next. Interpolating the raw lanes would cancel the target
midway between two bins. Each tap is therefore negated when its lane is
an odd number of bins from bin r, and the sum is rotated by exp(-j pi s).
Since exp(-j pi s) = (-1)^f exp(-j pi p / 32), the two signs (-1)^d_t and
(-1)^f combine into (-1)^(t - c), and only the phase enters the rotation.

The arithmetic, on signed integers, with >> an arithmetic shift:

.. code-block:: none

   x_t     = lane 3 + d_t (I and Q, 16 bits each)
   a       = sum over t of (-1)^(t-c) x COEF[p][t] x x_t       exact
   v       = (a + 2^9) >> 10                                    21 bits
   y_I     = (v_I x ROT_C[p] - v_Q x ROT_S[p] + 2^13) >> 14     21 bits
   y_Q     = (v_I x ROT_S[p] + v_Q x ROT_C[p] + 2^13) >> 14     21 bits

COEF is a 32 x TAPS table of 16-bit signed weights with 2^14 standing for
1.0. ROT_C[p] and ROT_S[p] are the 16-bit signed cosine and sine parts of
exp(-j pi p / 32) with 2^14 standing for 1.0. The reference model generates
both tables. With the tables used, a full-scale input fills half of the
21-bit output (gain 16), which leaves the FFT one guard bit for the growth
of a twiddle rotation. y is the FFT input.

Resampler and twiddle tables
----------------------------

The reference model generates the three tables and writes them as
combinational case tables (``vu_fft_twiddle_rom``, ``vu_resample_coef_rom``
and ``vu_resample_rot_rom``). Every entry is a 16-bit signed integer with
2^14 standing for 1.0. Irrational values are rounded to the nearest integer,
halves away from zero. No entry lies on a half, so the rule only fixes the
symmetry ROT_C[32 - p] = -ROT_C[p].

.. list-table::
   :header-rows: 1

   * - Table
     - Index
     - Entry
   * - twiddle
     - exponent e (0 to 127)
     - W_C = round(2^14 cos(2 pi e / 128)), W_S = round(-2^14 sin(2 pi e / 128))
   * - rotation
     - phase p (0 to 31)
     - ROT_C = round(2^14 cos(pi p / 32)), ROT_S = round(-2^14 sin(pi p / 32))
   * - coefficients
     - phase p (0 to 31), tap t
     - 2^14 w_t(p / 32), tap t in ``coef[16t+15:16t]``

The FFT reads W_32^e from the twiddle table at exponent 4e.

The coefficients are the Lagrange weights of degree TAPS - 1 on the nodes
t - c, evaluated at the fraction p / 32:

.. code-block:: none

   w_t(x) = product over u != t of (x - (u - c)) / (t - u)

For two taps these are the linear weights 512 (32 - p) and 512 p. For three
taps they are 8 p (p - 32), 16 (1024 - p^2) and 8 p (p + 32), all exact. For
four taps the weights are rounded, and the largest weight of a phase takes
the rounding residue, so that every phase sums to exactly 2^14. The sign
(-1)^(t - c) is not part of the table.

The sum of the weight magnitudes reaches 1.25 at p = 16 with three or four
taps. The resampler output therefore stays below 1.25 sqrt(2) 2^19 in
magnitude, inside the 21-bit word with one guard bit. In the full-scale
case the model measured |y| up to 2^19.63, FFT outputs up to 2^26.21, and
score exponents up to 81, which needs the seven exponent bits.

Phase convention
----------------

The range FFT upstream uses the kernel exp(-j 2 pi k n / N) with the time
origin at the first fast-time sample, on a positive beat frequency. A point
target at range u (in bins) then gives bin k the value

.. code-block:: none

   X[k] = A exp(j pi (u - k) (N - 1) / N) G(u - k)

where G is a real envelope that peaks at zero (a sinc for a rectangular
window, wider with a Hann window). Negating the lanes an odd number of bins
from bin r leaves the smooth sequence A G(u - r - d) exp(j pi (u - r)), which
the taps interpolate at d = s. For a target of fold F, u - r grows by
F x walk x (m - 64) / 2^16 bins from chirp to chirp. Under the matching
hypothesis s follows that walk, and the rotation by exp(-j pi s) cancels the
growing phase, so the target keeps its Doppler bin.

With the opposite rotation the residual phase is exp(j 2 pi s), which moves
the target by 2 F x walk x 128 / 2^16 Doppler bins, that is 2F bins at walk
1,024. The spectrum stays compact, so the right fold still wins and only the
Doppler bin shows the error. The model confirms the convention. With
exp(-j pi p / 32), targets of folds -1, 0, +1 and +2 at walk 1,024 stay in
their Doppler bin. With the opposite sign they appear 2F bins away.

Doppler FFT
-----------

A radix-2^2 single-path delay feedback FFT, decimation in frequency, with
seven butterfly stages and delay lines of 64, 32, 16, 8, 4, 2 and 1. Data
grows by one bit a stage, from 21 to 28 bits, with no rounding in the
butterflies. Stage pairs (1, 2), (3, 4) and (5, 6) each form one radix-4
step. The second butterfly of a pair applies the trivial factor -j. After
stage 2 the stream is multiplied by W_128^(n k1), after stage 4 by
W_32^(n k2), and after stage 6 by W_8^(n k3), where n is the position
inside the current block of the step and k1, k2, k3 are the radix-4 output
indices (0, 2, 1, 3 in stream order). Stage 7 is a radix-2 butterfly.

The two full multipliers use 16-bit twiddles, 2^14 standing for 1.0, and
round each product back to the width of their input:

.. code-block:: none

   z_I = (x_I x W_C - x_Q x W_S + 2^13) >> 14
   z_Q = (x_I x W_S + x_Q x W_C + 2^13) >> 14
   W_C = round(2^14 cos(2 pi e / N)),  W_S = round(-2^14 sin(2 pi e / N))

The W_8 multiplier handles exponents 1 and 3 by shifts and adds, with
1/sqrt(2) taken as 181/256:

.. code-block:: none

   W_8^1:  z_I = ((x_I + x_Q) x 181 + 128) >> 8,  z_Q = ((x_Q - x_I) x 181 + 128) >> 8
   W_8^2:  z_I = x_Q,  z_Q = -x_I
   W_8^3:  z_I = ((x_Q - x_I) x 181 + 128) >> 8,  z_Q = ((-x_I - x_Q) x 181 + 128) >> 8

No product wider than 8 x 8 completes in one cycle anywhere in the design,
so wider products are split into registered partial products and a complex
multiplier takes four pipeline stages. Each complex product is formed
from three real products, C (x_I + x_Q) - x_Q (C + S) and
C (x_I + x_Q) + x_I (S - C), whose integers equal the formula above. With
the resampler's output bound no FFT word overflows, and the model checks
every width. Outside that bound the words wrap. The 64-entry delay line is a
``fakeregfile_64x64`` (44 bits used) and the 32-entry line a
``fakeregfile_32x46``. A delay-line memory reads the entry after the one
that it writes, so a read and a write never share an address.

The delay lines of 16, 8 and 4 words are register rings. A ring of depth D
has D - 1 rows, written in turn by a one-hot pointer that advances on every
FFT clock edge, and an output register. The row written at an edge is read
into the output register at the same edge, so a word leaves exactly D
cycles after it entered. Each row has a clock gate of its own, open only on
the edge that writes the row, so a ring clocks one row and its output
register in a cycle where a shift register clocks all D words. The pointer
restarts at row 0 in reset, while every row gate is open. The lines of 2
and 1 words are shift registers. The output
X[k] (28-bit I and Q) leaves in bit-reversed order of k.

Scorer
------

For each output X[k] of a bin:

.. code-block:: none

   a, b   = |X_I|, |X_Q|                       27 bits
   n      = max(0, bitlen(max(a, b)) - 12)
   P      = (a >> n)^2 + (b >> n)^2             25 bits
   t      = max(0, bitlen(P) - 16)
   q      = P >> t                              16 bits
   term   = q^2 x 2^(2 (2n + t))                q^2 is 32 bits

The terms are summed exactly over the 128 outputs of a bin in a 118-bit
accumulator, and the sum S is reported as E = max(0, bitlen(S) - 25) and
M = S >> E. M has its bit 24 set whenever E > 0, so comparing scores as
32-bit unsigned integers orders them by value, exponent first. A target a
few LSB above zero scores above zero, and a full-scale target (S up to
about 2^117, E up to 93) does not overflow.

Spectrum buffer and partition outputs
-------------------------------------

Two ``fakeregfile_128x64`` macros form a ping-pong buffer. The FFT writes
the 56-bit word {X_I, X_Q} of bin j at address k (natural index), in
bit-reversed order, into macro j mod 2. Readout is in natural order and
starts exactly D cycles after the last write of the bin, with D below 24,
because the bin after next starts overwriting the same macro in
bit-reversed order (bit-reversed index minus index reaches 105). An
assertion checks the bound. Each word is rounded to 19 bits with
saturation, I = sat19((X_I + 2^8) >> 9), and likewise Q, at the output
register.

``out_score_valid`` is high for one cycle per bin, exactly 4 cycles before
the first cycle of that bin's ``out_spec_valid``, which is then high for
128 consecutive cycles, with ``out_spec`` in natural Doppler order.

Selector
--------

The top compares the four scores of a bin as unsigned integers. On a tie
it prefers folds in the order 0, -1, +1, +2. The winner's spectrum goes
east as 128 consecutive words with ``east_valid`` high, fold = winner's
fold and Doppler bin 0 to 127. ``east_valid`` has no back-pressure. Each
partition output is registered at the partition's channel mouth and again
before the selector. The comparison takes two cycles, and the first east
word of a bin leaves 3 cycles after the partitions' first ``out_spec_valid``.
The winner is known before its first spectrum word reaches the register in
front of the selector, so only the winner's register there is clocked, and
the other three hold their last words.
``east_data`` is 0 after the core reset and holds its last word while
``east_valid`` is 0.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Design value
   * - E0 (bank read) to the resampler input register (E4)
     - 4 cycles, equal in every partition
     - 4 cycles
   * - E0 of chirp 127 of window r to the first east word of bin r
     - 200 cycles
     - at most 190 cycles

Reference model and test cases
------------------------------

The reference model is bit-accurate to the arithmetic of this
specification and checks every intermediate word against its width. Its
checks cover the FFT against a floating-point FFT, migrating and midway
targets of every fold (walk 1,024), targets of 3 to 6 LSB, full-scale
targets against a floating-point score, full-scale tones at every Doppler
bin and at 45-degree phase steps, the selector tie order and the beam
framing. Every check fails with a known fault injected (opposite rotation
sign, no lane negation, six exponent bits, conjugated twiddles).

Each case folder holds these files, one hexadecimal word a line after a
first comment line:

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Fields
   * - ``west.hex``
     - west sample, in stream order
     - ``west_first`` [32], I [31:16], Q [15:0]
   * - ``beams.hex``
     - beam, in start order
     - enable [27], length [26:16], walk [15:0]
   * - ``starts.hex``
     - beam, in start order
     - index of the beam's first west sample
   * - ``east.hex``
     - expected east word
     - I [47:29], Q [28:10], fold [9:7], Doppler bin [6:0]
   * - ``meta.hex``
     - four lines
     - west samples, east words, beams, final framing error

A beam's configuration must be held by the core registers when its first
sample arrives. This includes beams that start after a missing
``west_first``. The chirp of a west sample is the number of samples
accepted since the core reset, modulo 128. The expected words assume the
``TAPS`` value with which the cases were generated.

.. list-table::
   :header-rows: 1

   * - Case
     - Bins
     - Windows
     - Contents
   * - ``workload``
     - 48
     - 48
     - three beams of 16, six targets of mixed folds each, noise
   * - ``weak``
     - 32
     - 32
     - targets of 3 to 6 LSB of every fold, centred and midway
   * - ``migrate``
     - 96
     - 96
     - targets of every fold at quarter-bin offsets, walks 512 to 4,096
   * - ``fullscale``
     - 64
     - 64
     - full-scale tones at 16 Doppler bins and 45-degree phases, full-scale
       migrating targets
   * - ``framing``
     - 53
     - 44
     - samples before the first beam, early, missing and off-chirp
       ``west_first``, a length below the minimum, a disabled beam
   * - ``zeros``
     - 48
     - 48
     - all-zero bins, walk 0, exact three-way and two-way ties
   * - ``long_beams``
     - 2,032
     - 2,032
     - beams of 8, 1,000 and 1,024 bins, light content
   * - ``ties``
     - 216
     - 216
     - exact four-way ties from one LSB to full scale, then pairs of folds
       whose scores differ by a few LSBs at exponents 16 to 35; played after
       ``zeros`` and a core reset

Partition timing
----------------

``vu_fold`` registers every input at its pins (E3) and drives every output
from a register, so each boundary path holds one register at each end and a
wire between them. The budgets split the 833.3 ps period between the top and
the partition. They count from the mean clock arrival at the registers
(``at_mean_arrival clk`` in the SDC), with 25 ps of setup uncertainty taken
from the inside share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Launched by
     - Captured by
     - ``-max``
     - ``-min``
   * - ``win_valid``, ``win_chirp``, ``win_walk``, ``win_data``,
       ``cfg_fold``
     - top, E2 distribution register at the channel mouth
     - partition, E3 port register
     - 333.3 ps (40 %)
     - 0
   * - ``rst_n``
     - top, the partition's copy of the reset pipeline's second stage, in
       the E2 distribution module at the channel mouth
     - partition, reset register
     - 333.3 ps
     - 0
   * - ``scan_en``, ``scan_in``
     - top, scan port or chain segment
     - partition, scan flops and clock gates
     - 333.3 ps (func), 4000 ps for ``scan_en`` and 5000 ps for
       ``scan_in`` (shift)
     - 0
   * - ``out_score_valid``, ``out_score``, ``out_spec_valid``,
       ``out_spec``
     - partition, output register
     - top, output capture register
     - 333.3 ps (40 %)
     - 0
   * - ``scan_out``
     - partition, chain end
     - top, next chain segment or scan port
     - 333.3 ps (func), 4000 ps (shift)
     - 0

Clock-port latency
~~~~~~~~~~~~~~~~~~

The top builds its tree to the partitions' clock pins and counts on the
latency below, from the ``clk`` pin to the mean clock arrival over the
partition's registers and register-file clock pins. It is taken from the
routed partition with the transition that the top's trunk delivers at the
pin, 17 ps (a BUFx16f 3 um away, at SS), and not from the port's
``BUFx4``. The routed partition must come within 20 ps of it at every
corner in flat timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Stated latency
     - Spread of the sinks
   * - SS
     - 213 ps
     - 190 to 253 ps
   * - TT
     - 167 ps
     - 147 to 201 ps
   * - FF
     - 144 ps
     - 125 to 174 ps

The figures come from vu_fold-r11 (routed, after its ECO, with the flow's
extracted parasitics; ``flow/vu_fold/latency.tcl`` at each corner: 213.1,
167.0 and 143.6 ps over 5,724 sinks), the partition with the FFT's
register rings, their row gates on the free clock and the scorer's total
gate. vu_fold-r10, without that gate, gave 205.0, 160.5 and 137.8 ps, and
release 1.1 stated 213, 167 and 143 ps from vu_fold-r6. The partition's
tree uses SLVT buffers up to BUFx16f, which took the mean arrival at
placement from 335 to 285 ps at SS and halved its buffer count.

Partition inputs
~~~~~~~~~~~~~~~~

The outside share of an input holds E2's clock offset from the mean (0,
within 20 ps), its clock-to-output delay (64 ps for the LVT scan flop into
2 fF at SS) and the wire from the channel mouth to the pin with at most one
repeater (about 50 ps). That is about 135 ps against the 333.3 ps given,
which leaves the top about 200 ps for its routing. The top holds every net
to a transition of 120 ps, so that no channel wire hangs on a weak cell: in
oronsay_vu-r4 a window bit left E2's QN through an INVx1 and reached its
pin 315 ps after E2's clock at 215 ps of slew, and the late E2 clock (up
to 100 ps after the partition's mean) took the arrival to 429 ps. The inside share,
833.3 - 333.3 - 25 = 475 ps, covers the input buffer, the wire to E3 and its
setup time (about 100 ps).

``-min`` is 0. It takes no credit for E2's clock-to-output delay or for the
wire, so the top only has to launch no earlier than the mean clock arrival,
and the partition repairs hold against a zero outside delay. An E2 clocked
up to 20 ps early still meets it, since its clock-to-output delay at FF is
above 30 ps.

In mode ``shift`` the top's ``scan_in`` ports take the 4000 ps that the
top's own limits give them outside the block, and ``u_fold0``'s chain inputs
follow them through the port buffer and about 350 um of wire, so the
partition's scan inputs give half the 10 ns period to the outside. Inside,
each reaches one scan flop's SI pin.

``cfg_fold`` is tied per instance at the top and never changes, but it is
constrained like the window inputs rather than excused. The port register
makes the constraint cost nothing, and no exception is needed.

Partition outputs
~~~~~~~~~~~~~~~~~

The outside share of an output holds the wire to the top's capture register,
its setup time and the early offset of its clock. The inside share, 475 ps,
covers the output register's clock-to-output delay and the output buffer
(about 100 ps). ``-min`` is 0: the top's capture register holds with no clock
offset.

Port environment
~~~~~~~~~~~~~~~~

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees
10 fF, as the top's locked port limits say. A distribution register with a
repeater on the channel wire drives at least as strongly as a BUFx4, and
10 fF stands for about 50 um of wire into the top's capture register. The
partition is therefore characterised in the same environment that the top is
held to.

Scan enable in the flow
~~~~~~~~~~~~~~~~~~~~~~~

The flow times the functional mode with ``scan_en`` free, so that shift
paths are timed at 833.3 ps and get their hold repair. Sign-off's ``func``
mode holds ``scan_en`` at 0 by case analysis (the SDC does this only when
``SIGNOFF_MODE`` is set), and its ``shift`` mode holds it at 1 at 10 ns.

Clock trees
-----------

Both levels are clocked from one tree whose targets are counted over every
core-clock flip-flop and register-file clock pin of both levels, at SS, TT
and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - skew over both levels
     - at most 100 ps at every corner
   * - insertion delay from the ``clk`` port
     - at most 600 ps
   * - clock transition at TT
     - at most 60 ps
   * - the four partitions' mean arrivals
     - within 10 ps of each other
   * - port registers against the mean
     - within 41.7 ps (sign-off's 5 % of the period)
   * - E2 against its partition's mean
     - 0, within 20 ps

The partition's tree is built by the tree builder from the ``clk`` pin
with SLVT buffers up to BUFx16f and clock wires at M5's resistance. Each
register-file clock pin has a BUFx12f of its own, fed from the net above the
nearest leaf of the register tree, so that the register files arrive with
the registers. Its skew is about 45 ps at SS, most of it between the
clock-gated branches and the ungated port registers.

The top's plan follows the data flow. The ``clk`` pin at the middle of the
south edge feeds a root buffer at the foot of the logic band, and the root
drives two trunks of BUFx16f buffers.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Taps
     - Loads
   * - partition trunk
     - strip centre, midway between ``u_fold0`` and ``u_fold1`` and
       between ``u_fold2`` and ``u_fold3``, one under each clock pin
     - the four partitions' ``clk`` pins, each 195 um of trunk from the
       centre
   * - group trunk, behind a delay chain
     - strip centre, the same two midpoints, 12 um inside each end of the
       core
     - the roots of the top's sink groups

The sink groups are found by query: the registers and clock gates on
``clk`` in the fences of mouths 0 to 4, of the skid buffer (west port) and
of the selector (east port), and the reader, writer, configuration core
and reset control around the banks (centre, with the banks' clock pins).
Each group has one root for its ungated registers and one for its clock
gates, at the centre of its sinks, on the nearest tap. The tree builder
makes every group's leaves and the trees behind the clock gates, and
nothing above the roots.

The top's clock gates are placed on ICGx2 SLVT cells ahead of the tree.
The ICGx1 RVT cell that synthesis gives adds about twice as much delay at SS
as at FF, where the partitions' latency has a ratio of 1.48, and no delay
buffer can make up for that at both corners.

After the tree, a leaf of the tree builder wider than 45 um is split into
parallel leaves, and the partitions' pins are brought to the latest of
them. Every root is then delayed until its registers meet the partition
pins' arrival plus the stated clock-port latency: first a chain of SLVT
BUFx4 buffers common to all groups, ahead of the group trunk and never
longer than any root needs, then each root, then each clock gate below a
gated root, whose delay is placed behind the gate. A delay buffer adds more
at SS, relative to FF, than the partitions' trees do (an SLVT BUFx4 about
23 ps at SS and 14 ps at FF), so each delay is a pair of counts of two
buffer types, out of six whose delays are measured at both corners and
whose power at SS. Of the pairs whose larger miss over SS and FF lies within 1 ps of
the smallest, the one whose buffers draw least is taken. The mouths' gated
roots carry the distribution registers, which is how E2 meets its
partition's mean.

After routing, the partition trunk is trimmed by moving its buffers to
slower threshold-voltage flavours (same footprint) until the four
partition pins agree, and the common part of the group trunk follows the
pins' mean shift by the same kind of swap. Each distributor's clock gate
and the levels of the tree below it then move to slower flavours, a whole
level at a time, until its E2 registers lie as close as the steps allow to
the partition's pin arrival plus the stated latency at both SS and FF.

Size
----

Cell counts are taken from the synthesized netlist of each level, with
TAPS = 2, the lower end of its range. The partition's complex multipliers
and resampler are built from registered 8 x 8 partial products, which makes
the partition about twice the planned 30,000 cells, so TAPS stays at 2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
   * - resampler (2 taps, with the phase rotation)
     - 16,646
   * - FFT (butterflies, delay lines, two complex multipliers, W_8)
     - 35,600
   * - scorer
     - 7,692
   * - spectrum buffer control and partition ports
     - about 1,000
   * - ``vu_fold``
     - 61,068 (5,687 flip-flops, 4 macros)
   * - ``oronsay_vu`` without partitions
     - 10,445 (2,840 flip-flops, 8 macros)

Floorplan
---------

The partition's core is sized from its synthesized area (cells, their scan
flops, an estimate of the taps, and the macros) at 54 % utilisation and an
aspect of 1.3, taller than wide, on the 0.432 um site and 2.16 um row grid:
114.05 x 149.04 um in a 118.37 x 153.36 um die. The two spectrum macros are
stacked flush against the north part of the east edge and the two FFT
delay-line macros stand against the middle of the north edge, all with
their pin edges facing the logic. The window inputs occupy the southern
40 um of the west edge, the outputs the southern 35 um of the east edge,
and clock, reset and scan the middle of the south edge. Signals route on M2
to M6. The supply grid has M1 and M2 rails, M5 straps every 5.4 um, M6
straps every 2.7 um and M7 straps every 5.4 um, which are the partition's
supply pins, and a mesh of its own over each register file (section
Power).

The top holds the four partitions in one row along its north edge, R0,
u_fold0 to u_fold3 from west to east, with channels and side margins of
11.664 um that carry wires only. Its width is 5 x 11.664 + 4 x 118.368 =
531.8 um. The strip below the partitions is as tall as the 1.6 : 1 outline
requires (335.9 um in all), and the top's logic sits in a band 64 um high
directly under the partitions, because about 670 window and output wires
cross the busiest vertical cut of the band. The rows below the band are
left out. The eight cube banks stand at the band's centre in back-to-back
pairs with 19.44 um of logic between pairs. Each partition's distribution
register sits in a fence at its channel mouth, the selector at the east
end and the input skid buffer at the west ports. Signals route up to M7,
and M8 and M9 carry the supply.

Power
-----

The static drop is shared out as 1.0 % of the supply inside a partition and
2.0 % at the top. The top's bump map follows from the drop of a recorded top
(1.3 % at 1.6 W/mm2 with bumps 50 um apart on each rail), scaled with the
current density and the square of the pitch: at 5 W/mm2 a pitch of at most
35.1 um, and over the banks at 8 W/mm2 at most 27.7 um. The bumps of each
rail lie on a 34.56 um lattice, and on a 25.92 um lattice over the banks,
the two rails half a pitch apart. The integration notes give the bump map
as a requirement on the SoC.

The register files draw their current at the middle of their M4 supply
bars, so the partition's grid is dense where they stand. With the
platform's straps alone (M5 every 5.4 um, M6 every 5.4 um, M7 every
10.8 um) the FFT's 32 x 46 register file dropped 2.89 % of VDD and 3.34 %
of VSS in vu_fold-r5, all of it in the M5 strap and its vias above the
bars. Over each register file, 0.12 um M5 straps every 0.27 um, VDD and
VSS alternating, meet every bar eleven to fifteen times with two cuts each
and reach M6. M6 every 2.7 um and M7 every 5.4 um then carry the current to
the pins. On vu_fold-r6's placement, with sign-off's recipe, that gives
0.66 % on VDD and 0.51 % on VSS. Wider straps are not used: from 0.216 um
the via's M4 plate fills the 96 nm bar, an M4 shape that the deck forbids
(M4.W.3), and vu_fold-r6's 0.312 um straps broke it 1,872 times at the top
while their drop was 0.87 % and 0.88 %. M6 held 1.3 % of the partition's
signal wiring in
vu_fold-r5 and M7 none, so the straps take no routing that the block needs.

Configuration ring
------------------

The ring is a 29-bit shift register clocked by ``ring_clk``. While
``ring_shift`` is 1, it shifts one place a cycle towards bit 28, taking
``ring_in`` into bit 0. ``ring_out`` is bit 28.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Write
     - Read back
   * - 28
     - framing error
     - 1 clears the sticky error if this update reads it back as 1
     - the sticky error as synchronised into ``ring_clk``, captured at
       the last update
   * - 27
     - enable
     - beams are processed when 1
     - as written
   * - 26:16
     - beam length L
     - 8 to 1,024, clamped to that range
     - as written
   * - 15:0
     - walk rate
     - bins per chirp per unit fold, x 2^16, unsigned
     - as written

Every ``ring_clk`` edge with ``ring_update`` at 1 and ``ring_shift`` at 0
is one update, and an update while shifting is ignored. At the update edge
bit 28 of the shift register is loaded with the framing error as a
two-flop synchroniser delivers it into ``ring_clk``, that is, the error as
it stood about two ``ring_clk`` periods before the update. Bits 26:16 read
back the length as it was written, before clamping. The update copies the
word into a shadow register, with the length clamped to 8 to 1,024 and
the clear bit kept only where that same read-back is 1, and raises a
request, which a two-flop synchroniser brings into ``clk``.

Once the synchronised request has risen, the core copies the shadow into
its configuration registers at the next ``clk`` edge and raises an
acknowledge, which a two-flop synchroniser brings back into ``ring_clk``.
With no transfer under way the copy is made at the third ``clk`` edge
after the update's ``ring_clk`` edge, or at the fourth when the first
stage of the synchroniser resolves late. The ring side lowers the request
when it sees the acknowledge, and the core lowers the acknowledge when it
sees the request low. A new beam uses the configuration that the core
registers hold at its first sample, so a beam whose first sample is taken
at the west port at the edge of the copy or later takes the update.

The core applies the clear one cycle after the copy, and a framing error
raised in that cycle wins over the clear. An error raised after the
synchroniser's sample is not cleared by the update, so it stays set and
is read back by the next update. The error is a single sticky bit, and a
framing error found while it is already set adds nothing to it. An update
that reads back 1 therefore removes the error even if a further framing
error was found between its sample and its clear. The core ignores the
clear bit of an update that it takes at the first edge after the core
reset. That update is the repeat of one read back before the reset or one
raised during the reset, and the reset has cleared what its read-back
showed.

The shadow register never changes while the request or the synchronised
acknowledge is high. An update that arrives then is held: its data is
kept in a pending register (a later one replaces it), and it is applied
once both are low. A held update clears nothing, because the update under
way may clear the error before the held one is applied. An error that a
held update reads back stays set, unless the update under way clears it,
and is read back again by the next update. Updates must be at least six
``ring_clk`` periods apart to be applied one by one.

Clock gating
------------

Registers that load only with valid data take their clock through an
instance of ``vu_clock_gate``, a latch-based integrated clock gate
(``ICGx1_ASAP7_75t_R`` in the partition, ``ICGx2_ASAP7_75t_SL`` in the
top's layout). A gate passes a rising edge of
``clk`` when its enable is 1 during the low phase ahead of that edge. Its
test input is ``scan_en``, so every gate is open in mode ``shift``. Every
gate is also open at every edge at which the core reset is in effect (section
Resets), that is until edge 5 when edge 1 is the first edge at which
``rst_n`` is sampled high. The table gives the edges on which each gate is
open in mode ``func`` once the reset has ended.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers it clocks
     - Open on
   * - ``u_reader.u_window_gate``
     - window register (E1) data and walk
     - every edge that loads a word of a window, and the edge after the
       last word, which loads the masked zeros of an empty slot
   * - ``u_writer.u_write_gate``
     - bank write command (half, address, data)
     - every edge that takes a sample of an enabled bin from the skid
       buffer, one edge ahead of its bank write
   * - ``u_writer.g_slot[s].u_slot_gate``, s = 0 to 15
     - lead, tail and walk of ring slot s
     - the edge after an enabled bin of slot s takes its chirp 0, which is
       the edge of the bank write of that chirp, and the edge after the
       writer takes a ``west_first`` that cuts an enabled beam short, for
       each of the last min(4, K) slots of that beam (K bins received)
   * - ``g_fold[i].u_dist.u_dist_gate``
     - distribution register (E2) data and walk
     - every edge that loads a word of a window, and the edge after the
       last word
   * - ``g_fold[i].u_mouth.u_score_gate``,
       ``g_fold[i].u_select_input.u_score_gate``
     - captured score word
     - the edge that captures a valid score word
   * - ``g_fold[i].u_mouth.u_spec_gate``
     - captured spectrum word
     - every edge that captures a valid spectrum word
   * - ``g_fold[i].u_select_input.u_spec_gate``
     - captured spectrum word at the selector
     - every edge that captures a valid spectrum word of the partition
       whose word leaves east on the next edge (the winner of the bin)
   * - ``u_select.u_east_gate``
     - ``east_data``
     - every edge that loads an east word
   * - ``u_resample_gate`` (partition)
     - resampler, from the input register (E4) to its output register
     - every edge while a valid word is held in the port register (E3) or
       in any resampler stage, up to the edge that clears the output valid
       of the last word
   * - ``u_fft_gate`` (partition)
     - Doppler FFT, its delay lines and twiddle multipliers
     - from the edge at which the FFT takes sample 0 of a bin to the edge
       that clears its output register after word 127 of that bin
   * - ``u_score_gate`` (partition)
     - scorer
     - from the edge that takes FFT word 0 of a bin to the edge that clears
       the score's output valid of that bin
   * - ``u_spectrum_gate`` (partition)
     - spectrum buffer
     - from the edge that takes FFT word 0 of a bin to the edge that clears
       the last ``out_spec_valid`` of that bin
   * - ``u_scorer.u_total_gate`` (partition)
     - scorer's total, exponent and score word
     - from the edge after the last sum of a bin, through the settling of
       its carries, to the edge that loads the score word; on the free
       clock, and never open when the scorer's gate is closed
   * - ``u_fft.u_stageN.g_register.u_delay.g_ring.g_row[k].u_row_gate``,
       N = 3, 4, 5
     - row k of a register delay line of depth 16, 8 or 4 (DEPTH - 1 rows)
     - the FFT-clock edge that writes row k

The intervals of successive bins overlap when windows follow each other in
consecutive slots, and the gate then stays open across them. A register
delay line of depth D holds D - 1 rows and an output register, and is written
through a one-hot pointer that is set to row 0 during the reset and moves to
the next row at every FFT-clock edge. Row k therefore takes the n-th
FFT-clock edge after the reset (n = 0, 1, ...) when n mod (D - 1) = k, one
edge in D - 1. A row is read into the output register on the edge that
overwrites it, which gives a delay of exactly D cycles.

Counted from the edge at which a partition's port register takes chirp 0 of
a window (edge p), the partition's gates are open at these edges:

.. list-table::
   :header-rows: 1

   * - Gate
     - Edges
   * - ``u_resample_gate``
     - w + 1 to w + 8 for every edge w at which the port register takes a
       valid word
   * - ``u_fft_gate``
     - p + 8 to p + 281 (sample 0 reaches the FFT at p + 8, and word 0
       leaves 146 cycles later)
   * - ``u_score_gate``
     - p + 154 to p + 297
   * - ``u_spectrum_gate``
     - p + 154 to p + 428
   * - ``u_scorer.u_total_gate``
     - p + 290 to p + 296

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser in ``clk``, whose flops both clear without a clock. A reset
pipeline of three stages follows. The top's logic takes the third stage,
and the partitions take the second and register it once at their port, so
every core register leaves reset at the same edge, edge 6 when edge 1 is
the first edge at which ``rst_n`` is sampled high. Each partition has a
second stage of its own, fed from the first stage and placed with its E2
distribution registers at the channel mouth, so that ``rst_n`` leaves the
mouth beside the window and meets the partition's input budget; the top's
logic keeps the shared second stage ahead of its third. ``west_ready`` and
``east_valid`` are gated by a register beside each port that copies the
synchroniser's output, so they fall at the first edge after ``rst_n``
falls, ahead of the pipeline. A sample taken at that edge is lost in the
reset. ``west_ready`` rises at edge 6, so the first sample can be taken at
edge 7. Core flip-flops use the synchronised reset synchronously. Every
clock gate is held open while the reset is in effect, so that every
register receives clock edges during reset. Memories are not cleared, and
no reader uses a bank half or buffer half that has not been written since
the reset.

``ring_rst_n`` passes through a two-flop synchroniser in ``ring_clk``
whose flops have no clear, so the ring's reset is asserted and released
at ``ring_clk`` edges. The request, the pending register and the 28 shadow
flops must see the reset at the same edge as an update, because a reset
that falls inside that edge could raise the request over a shadow that
keeps part of the old word. The ring's registers are reset from the third
``ring_clk`` edge after ``ring_rst_n`` falls up to and including the
second edge after it rises, and the third edge after the rise is the
first that takes ``ring_shift`` or ``ring_update``. Each of these edges
comes one edge later when ``ring_rst_n`` changes so close to an edge that
the first stage resolves late. An update taken at the first or second
edge after the fall is taken whole, and the core applies it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - Outcome
   * - ``rst_n``
     - 16 ``clk`` cycles and at least three ``ring_clk`` periods, with
       ``ring_clk`` running
     - Input, ring slots, windows, partitions and the east port return to
       idle, the running bin count and the chirp counter restart, and the
       framing error clears. The configuration registers return to reset
       values (enable 0, L = 1,024, walk 0) until the next update. An update
       whose request is high when the reset ends is applied then, without
       its clear bit. ``west_ready`` is low and ``east_valid`` is 0 while
       the reset is in effect.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - The shift register, request, pending update and acknowledge
       synchroniser return to idle. The shadow register and the core's
       configuration keep their values. An update whose request was raised
       before the ring's registers enter reset is still applied by the
       core, unless the core reset is in effect too when the ring reset
       clears the request, which drops the update. ``ring_shift`` and
       ``ring_update`` are ignored while the ring's registers are in reset.

The three ``ring_clk`` periods of ``rst_n`` let the framing error's
synchroniser into ``ring_clk`` deliver the cleared error before any update
after the reset reads it back.

At power-up both resets must be applied, each for at least its minimum
length with its clock running. At power-up, and wherever both resets are
to act together, ``rst_n`` must stay low until at least three ``ring_clk``
periods after ``ring_rst_n`` falls. Both resets together then return both
sides to idle, with the configuration at reset values. The ring's registers
reset only from the third ``ring_clk`` edge after ``ring_rst_n`` falls, and
the shadow register has no reset. A core reset that ends before the
ring's registers have reset can find the request at its power-up value and
apply the power-up shadow word as a random configuration, possibly with
enable 1, and a ring reset without ``ring_clk`` can do the same.

Scan
----

Every flip-flop is on a scan chain except the first stage of each data
synchroniser, the ring's reset synchroniser among them, and both stages of
the core's reset synchroniser, whose asynchronous clear has no scan flop in
the kit. ``scan_mode`` bypasses both reset synchronisers, so those flops
hold no state that a test needs, and it holds ``scan_out`` low when it is
0. A partition has eight chains. The top's RTL connects
chain k through the partitions, west to east (``scan_in[k]`` to
``u_fold0``, each partition's ``scan_out[k]`` to the next one's
``scan_in[k]``), so every partition pin keeps its RTL function, and the
top's own flops are stitched after placement between ``u_fold3``'s
``scan_out[k]`` and ``scan_out[k]``. Chain 8 holds the ring domain.

The top's flow, like the partition's, times mode ``func`` with
``scan_en`` free, so that its shift paths get hold repair and the
placement's repair builds a buffer tree for ``scan_en``, which it leaves
alone while the net is held constant.
