Power
=====

The block runs at 1.2 GHz in mode ``func``. Sign-off's power check runs the
testbench's workload on each level's final netlist with extracted
parasitics, at TT, and adds the locked estimate of each register file on top
of its Liberty power. The partition is measured on ``u_fold1`` (fold 0),
and the top counts each of its four partitions at the partition's own
figure. The cube banks and the partition's register files are
``fakeregfile`` models, whose Liberty charges 1.345 pJ on every edge of
``rclk`` and ``wclk`` whatever their enables hold. Their Liberty power and
the estimate are therefore both counted, which overstates the block against
the requirements' estimate. The logic power below leaves both out.

Where the power goes
--------------------

``make power-table`` (``figures/power_table.py``) reads sign-off's
``power/instances.tsv`` and groups every instance by its unit, from its
name, and by its class, from its cell. Flip-flops' internal power holds
their clock pins and the capture of their data. Clock tree buffers are the
tree builder's and the top's own clock cells (the balance's delay buffers
among them), hold buffers the repair's. The script fails unless the
instances with the register files' estimates add up to sign-off's
``power_mw``. The partition, from ``signoff run --only power`` of each run:

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - vu_fold-r7 (release 1.1)
     - vu_fold-r8 (rings)
     - vu_fold-r9 (rings, free-clock gates, leaves)
     - vu_fold-r10 (r9, frozen outline)
     - vu_fold-r11 (scorer total gate)
   * - register files
     - 33.08
     - 33.08
     - 33.08
     - 33.08
     - 33.07
   * - clock tree
     - 6.37
     - 5.82
     - 3.66
     - 3.66
     - 3.66
   * - FFT twiddle multiplier after stage 4
     - 3.91
     - 3.89
     - 3.89
     - 3.90
     - 3.92
   * - FFT twiddle multiplier after stage 2
     - 3.38
     - 3.36
     - 3.39
     - 3.40
     - 3.38
   * - resampler
     - 2.60
     - 2.59
     - 2.64
     - 2.65
     - 2.61
   * - scorer
     - 1.88
     - 1.89
     - 1.87
     - 1.87
     - 1.75
   * - FFT twiddle multiplier after stage 6
     - 1.37
     - 1.38
     - 1.37
     - 1.37
     - 1.38
   * - FFT stage 3, delay line
     - 1.28
     - 0.48
     - 0.48
     - 0.48
     - 0.46
   * - partition ports and control
     - 0.93
     - 0.92
     - 0.98
     - 0.96
     - 0.95
   * - hold buffers (placed for the port and scan paths)
     - 0.71
     - 0.94
     - 0.61
     - 0.67
     - 0.79
   * - FFT stage 4, delay line
     - 0.68
     - 0.38
     - 0.38
     - 0.39
     - 0.38
   * - FFT stage 5, butterfly
     - 0.44
     - 0.47
     - 0.48
     - 0.49
     - 0.46
   * - FFT stage 6, butterfly
     - 0.47
     - 0.45
     - 0.48
     - 0.47
     - 0.46
   * - FFT stage 7, butterfly
     - 0.41
     - 0.43
     - 0.45
     - 0.45
     - 0.44
   * - FFT stage 4, butterfly
     - 0.44
     - 0.41
     - 0.41
     - 0.41
     - 0.41
   * - FFT stage 3, butterfly
     - 0.43
     - 0.42
     - 0.42
     - 0.42
     - 0.41
   * - FFT stage 2, butterfly
     - 0.39
     - 0.39
     - 0.41
     - 0.41
     - 0.35
   * - FFT stage 5, delay line
     - 0.38
     - 0.24
     - 0.24
     - 0.24
     - 0.24
   * - FFT stage 1, butterfly
     - 0.34
     - 0.34
     - 0.35
     - 0.35
     - 0.32
   * - FFT stage 6, delay line
     - 0.21
     - 0.21
     - 0.21
     - 0.21
     - 0.21
   * - FFT stage 7, delay line
     - 0.11
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - spectrum buffer
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.08
   * - FFT input and control
     - 0.08
     - 0.08
     - 0.09
     - 0.08
     - 0.08
   * - section clock gates
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - FFT stage 1, delay line
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - FFT stage 2, delay line
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - total (sign-off's power_mw)
     - 60.01
     - 58.37
     - 56.10
     - 56.18
     - 55.95
   * - logic (without register files)
     - 26.94
     - 25.29
     - 23.02
     - 23.10
     - 22.89

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - vu_fold-r7 (release 1.1)
     - vu_fold-r8 (rings)
     - vu_fold-r9 (rings, free-clock gates, leaves)
     - vu_fold-r10 (r9, frozen outline)
     - vu_fold-r11 (scorer total gate)
   * - register files, Liberty
     - 17.08
     - 17.08
     - 17.08
     - 17.08
     - 17.07
   * - register files, estimate
     - 16.00
     - 16.00
     - 16.00
     - 16.00
     - 16.00
   * - combinational, switching and internal
     - 10.51
     - 10.72
     - 10.91
     - 10.91
     - 10.72
   * - flip-flops, internal (clock pin and capture)
     - 7.71
     - 6.34
     - 6.38
     - 6.39
     - 6.21
   * - clock tree buffers, switching and internal
     - 6.34
     - 5.78
     - 3.64
     - 3.64
     - 3.63
   * - flip-flops, output switching
     - 1.42
     - 1.22
     - 1.22
     - 1.22
     - 1.27
   * - hold buffers, switching and internal
     - 0.71
     - 0.94
     - 0.60
     - 0.67
     - 0.79
   * - leakage, SLVT
     - 0.21
     - 0.23
     - 0.22
     - 0.22
     - 0.22
   * - clock gates, switching and internal
     - 0.01
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - leakage, LVT
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - leakage, RVT
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - physical, switching and internal
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - total (sign-off's power_mw)
     - 60.01
     - 58.37
     - 56.10
     - 56.18
     - 55.95
   * - logic (without register files)
     - 26.94
     - 25.29
     - 23.02
     - 23.10
     - 22.89

In release 1.1 the register files draw 33.1 mW, half of it the estimate,
and the logic 26.9 mW. The twiddle multipliers after stages 2, 4 and 6
are the largest logic units (8.7 mW with their registers), then the clock
tree (6.4 mW, 722 buffers) and the resampler. Leakage is 0.2 mW at TT, so
threshold-voltage swaps have nothing to recover. The shift registers of
stages 3 to 5 drew 2.3 mW.

The top of release 1.1 (``oronsay_vu-r9`` rebuilt, ``6_eco.v`` MD5 equal),
from ``signoff run --only power`` in a work tree whose partition had been
measured with ``--only power`` alone. That run did not count the four
partitions (the figure of a partial run is not taken as the partition's
own), so its ``power_mw`` is the top's own part. Sign-off's full run adds
four times the partition's figure, 240.0 mW, to give release 1.1's
349.0 mW.

``oronsay_vu-r10`` is the top built on ``vu_fold-r10``'s views, measured
with ``signoff run --only power,slack,clocks,electrical`` beside that
partition's full run, so it counts each partition at 56.18 mW (the table
reads that figure with ``--fold``). ``oronsay_vu-r11``, the top with the
repaired RTL on ``vu_fold-r11``'s views, reads 331.65 mW with its
partitions at 55.95 mW (``make power-table`` on its full sign-off, not in
the table below): register files 92.75 mW, and the top's own logic
15.09 mW, of which the clock tree is 4.83 mW (627 buffers) and the hold
buffers 0.29 mW.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - oronsay_vu-r9 (release 1.1)
     - oronsay_vu-r10
   * - cube banks
     - 92.77
     - 92.77
   * - partition u_fold0
     - 0.00
     - 56.18
   * - partition u_fold3
     - 0.00
     - 56.18
   * - partition u_fold2
     - 0.00
     - 56.18
   * - partition u_fold1
     - 0.00
     - 56.18
   * - clock tree
     - 5.64
     - 4.67
   * - top ports and other logic
     - 3.18
     - 3.19
   * - reader and window bus
     - 1.85
     - 1.81
   * - mouth 3, distribution (E2)
     - 1.02
     - 0.98
   * - mouth 0, distribution (E2)
     - 1.00
     - 0.99
   * - mouth 1, distribution (E2)
     - 0.98
     - 0.98
   * - mouth 2, distribution (E2)
     - 0.97
     - 0.97
   * - input skid and writer
     - 0.44
     - 0.44
   * - hold buffers
     - 0.35
     - 0.29
   * - selector and east port
     - 0.15
     - 0.14
   * - mouth 0, capture at the mouth
     - 0.10
     - 0.10
   * - mouth 1, capture at the mouth
     - 0.09
     - 0.09
   * - mouth 2, capture at the mouth
     - 0.07
     - 0.07
   * - mouth 3, capture at the mouth
     - 0.07
     - 0.07
   * - mouth 0, capture at the selector
     - 0.06
     - 0.02
   * - mouth 1, capture at the selector
     - 0.06
     - 0.03
   * - mouth 3, capture at the selector
     - 0.06
     - 0.02
   * - mouth 2, capture at the selector
     - 0.06
     - 0.01
   * - configuration ring and core
     - 0.06
     - 0.06
   * - reset control
     - 0.01
     - 0.01
   * - total (sign-off's power_mw)
     - 109.00
     - 332.45
   * - logic (without register files)
     - 16.25
     - 14.97

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - oronsay_vu-r9 (release 1.1)
     - oronsay_vu-r10
   * - partitions
     - 0.00
     - 224.73
   * - register files, Liberty
     - 52.74
     - 52.75
   * - register files, estimate
     - 40.00
     - 40.00
   * - clock tree buffers, switching and internal
     - 5.61
     - 4.64
   * - combinational, switching and internal
     - 5.55
     - 5.47
   * - flip-flops, internal (clock pin and capture)
     - 4.07
     - 3.93
   * - flip-flops, output switching
     - 0.57
     - 0.54
   * - hold buffers, switching and internal
     - 0.35
     - 0.29
   * - leakage, SLVT
     - 0.05
     - 0.04
   * - clock gates, switching and internal
     - 0.05
     - 0.04
   * - leakage, LVT
     - 0.02
     - 0.02
   * - leakage, RVT
     - 0.00
     - 0.00
   * - physical, switching and internal
     - 0.00
     - 0.00
   * - total (sign-off's power_mw)
     - 109.00
     - 332.45
   * - logic (without register files)
     - 16.25
     - 14.97

The banks draw 92.8 mW, of which 40.0 mW is the estimate. Of the top's
own 16.3 mW, the clock tree takes 5.6 mW (636 buffers, of which the
balance's ``clkdelay`` buffers, 187 of its 191, draw 1.7 mW), each mouth's distribution
registers 1.0 mW and the reader with the window bus 1.9 mW.
In ``oronsay_vu-r10`` the top's own logic is 14.97 mW, and its clock tree
4.67 mW with 605 buffers.

Workload activity
-----------------

``make activity`` runs the workload on the RTL and counts, for every
flip-flop, the cycles in which its clock pin gets an edge and the cycles in
which its data change. Steady state runs from the first east word to the
last accepted west sample (5,107 cycles). In steady state every partition
unit is clocked in every cycle, since a bin follows the previous one with
no gap.

Release 1.1's RTL, partition ``u_fold1``:

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clocked (%)
     - Data changed (%)
     - Changed in under 10 %
   * - port registers (E3, reset)
     - 284
     - 100.0
     - 42.8
     - 24
   * - resampler
     - 1148
     - 100.0
     - 12.8
     - 846
   * - FFT input register
     - 50
     - 100.0
     - 39.1
     - 12
   * - FFT stage 1 rest
     - 53
     - 100.0
     - 39.4
     - 13
   * - FFT stage 2 rest
     - 55
     - 100.0
     - 40.2
     - 13
   * - FFT stage 3 delay line
     - 768
     - 100.0
     - 50.1
     - 0
   * - FFT stage 3 rest
     - 57
     - 100.0
     - 46.1
     - 5
   * - FFT stage 4 delay line
     - 400
     - 100.0
     - 50.8
     - 0
   * - FFT stage 4 rest
     - 59
     - 100.0
     - 46.2
     - 5
   * - FFT stage 5 delay line
     - 208
     - 100.0
     - 51.8
     - 0
   * - FFT stage 5 rest
     - 61
     - 100.0
     - 47.0
     - 5
   * - FFT stage 6 delay line
     - 108
     - 100.0
     - 51.9
     - 0
   * - FFT stage 6 rest
     - 63
     - 100.0
     - 47.2
     - 5
   * - FFT stage 7 delay line
     - 56
     - 100.0
     - 43.6
     - 0
   * - FFT stage 7 rest
     - 65
     - 100.0
     - 44.5
     - 5
   * - FFT u_twiddle2
     - 686
     - 100.0
     - 34.6
     - 91
   * - FFT u_twiddle4
     - 848
     - 100.0
     - 36.1
     - 39
   * - FFT u_twiddle6
     - 266
     - 100.0
     - 47.9
     - 12
   * - scorer
     - 731
     - 100.0
     - 21.8
     - 372
   * - spectrum buffer
     - 57
     - 100.0
     - 29.5
     - 14
   * - partition control
     - 9
     - 100.0
     - 22.2
     - 5

The top's own registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clocked (%)
     - Data changed (%)
     - Changed in under 10 %
   * - input skid and writer
     - 509
     - 34.0
     - 7.3
     - 368
   * - reader and window bus
     - 400
     - 100.0
     - 31.4
     - 132
   * - mouth 0 capture
     - 72
     - 55.9
     - 18.5
     - 5
   * - mouth 0 distribution
     - 281
     - 100.0
     - 43.2
     - 21
   * - mouth 1 capture
     - 72
     - 55.9
     - 20.3
     - 3
   * - mouth 1 distribution
     - 281
     - 100.0
     - 43.2
     - 21
   * - mouth 2 capture
     - 72
     - 55.9
     - 18.2
     - 5
   * - mouth 2 distribution
     - 281
     - 100.0
     - 43.2
     - 21
   * - mouth 3 capture
     - 72
     - 55.9
     - 19.3
     - 3
   * - mouth 3 distribution
     - 281
     - 100.0
     - 43.2
     - 21
   * - selector and east port
     - 358
     - 64.5
     - 20.0
     - 40
   * - configuration ring and core
     - 122
     - 31.6
     - 0.0
     - 122
   * - reset
     - 7
     - 73.8
     - 0.0
     - 7

Only the delay lines of stages 3 to 5 are both clocked in every cycle and
wide enough to gate by rows. The resampler's many registers that change in
under 10 % of their cycles hold the rotation and weight products of fold 0,
whose sine and second-tap factors are 0 (see Not taken). Each mouth's
distribution registers carry window data that changes in 43 % of the
cycles and feed their partition, so they stay. The four spectrum registers
in front of the selector are clocked in every cycle, while the selector
reads one of them.


Changes
-------

Each change attacks one class of the table and is measured with sign-off's
power on a routed run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - Change
     - Class
     - What it does
     - Measured
   * - Register rings in the FFT
     - flip-flop clock pins, clock tree below the rings
     - The delay lines of 16, 8 and 4 words become rings of D - 1 rows
       and an output register, one clock gate per row (specification,
       Doppler FFT). 300 of the 1,376 flip-flops of the three lines are
       clocked in a cycle.
     - ``vu_fold-r8``: 60.01 to 58.37 mW. The three lines fell from 2.34
       to 1.10 mW, flip-flops' internal power from 7.71 to 6.34 mW and the
       clock tree from 6.37 to 5.82 mW. Hold buffers rose from 2,544
       (0.71 mW) to 4,470 (0.94 mW), most of them on scan hops between
       rows, and the read multiplexers added 0.2 mW.
   * - Row gates on the free clock
     - clock tree, latency
     - In ``vu_fold-r8`` each row gate sat behind the FFT's section gate,
       and the tree builder delayed every other branch to match, so the
       clock-port latency rose from 213.9 / 167.4 / 143.6 to
       280.4 / 215.7 / 182.5 ps at SS / TT / FF. The row gates now take the
       free clock and the section gate's enable in theirs, which passes the
       same edges one gate level higher.
     - ``vu_fold-r9``: latency 203.5 / 159.1 / 136.5 ps, 10 ps under
       release 1.1's.
   * - Larger clock-tree leaves
     - clock tree buffers
     - Leaves of up to 40 sinks within 60 um instead of the tool's 20
       sinks. On the placement of ``vu_fold-r8``, straight after the tree
       at TT with an activity of 0.1 on every net, the tree fell from 456
       to 283 buffers and the clock network from 11.1 to 8.0 mW, for 130
       more hold buffers.
     - ``vu_fold-r9``, with the row gates on the free clock: clock tree
       6.37 to 3.66 mW (722 to 452 buffers), partition 56.10 mW, logic
       23.02 mW (14.6 % under release 1.1's 26.94 mW). That run's outline
       was not release 1.1's (``runs/vu_fold-r9.rst``).
   * - Selector inputs of the losing folds
     - flip-flop clock pins and data at the top
     - The spectrum register in front of the selector is clocked only for
       the fold that the selector sends east (specification, Selector).
       The winner is known four cycles before its first word arrives.
     - In the RTL workload the four registers take 6,244 edges where they
       took 24,676. ``oronsay_vu-r10``: the four captures at the selector
       0.24 to 0.08 mW.
   * - Delay balance by power
     - the top's clock tree (delay buffers)
     - The balance adds BUFx8 SLVT to its masters, whose step costs about
       half of BUFx12f SLVT's power for each picosecond at the same SS/FF
       ratio, takes the pair of least power within 1 ps of the smallest
       miss, and places each clock gate's delay behind the gate, where it
       switches only in the cycles that the gate passes (the writer's
       slot gates pass 28 edges of the workload's 8,850).
     - ``oronsay_vu-r10``: the top's clock tree 5.64 to 4.67 mW, its own
       logic 16.25 to 14.97 mW.
   * - Scorer total gate
     - flip-flop clock pins in the scorer
     - The scorer's total, exponent and score word (162 flip-flops) load
       in 7 edges of each bin and take their clock through a gate of their
       own (specification, Clock gating).
     - ``vu_fold-r11``: 56.18 to 55.95 mW, scorer 1.87 to 1.75 mW, for
       559 more hold buffers and a clock-port latency 8 ps later at SS.

Not taken
---------

The register files' clocks are not gated. A real register file stops its
array when it is not enabled, so gating the model's clock pins would lower
a model figure, not the block's power.

A losing partition's spectrum buffer still reads out. The decision comes
from the scores, which the top forms only after the partitions have
finished a bin. Stopping the readout needs a new partition pin, and the
partition's power is measured on ``u_fold1`` alone and counted four times
at the top, so the saving could not be measured where it falls.

Registers that hold constant data only in fold 0 (the resampler's
rotation and weight products, whose sine and second-tap factors are 0
there) are not gated on their operand. Sign-off measures fold 0 and counts
it four times, so such a change would show four times the saving that the
block gets.

The partition's input hold budget stays at 0. Flat timing meets the window
inputs at FF by 1.2 ps (release 1.1), which leaves no room to remove hold
buffers there.
