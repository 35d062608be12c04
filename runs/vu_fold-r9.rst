vu_fold-r9: row gates on the free clock, larger clock-tree leaves
=================================================================

``vu_fold-r8`` showed the register rings saving what they were meant to,
while their row gates, hung below the FFT's section gate, raised the
clock-port latency by 67 ps at SS. This run takes commit ``f1dee4a``: each
row gate on the free clock with the FFT gate's enable ANDed into its own,
and clock-tree leaves of up to 40 sinks within 60 um.

Run
---

``make vu_fold-latency`` in a work tree of ``4e8b0d2`` with the RTL and
``flow/vu_fold/config.mk`` of ``f1dee4a``, 8 threads, beside other runs.
Then ``signoff run signoff/vu_fold.toml --only power,slack -j 3``::

    FAIL  slack        34 of 36 items passed, 593 s
            fail hold/func/FF: -0.008954 ns (at least 0), u_fft.input_index[4]$_SDFF_PN0_/QN to u_fft.u_stage1/g_memory.u_delay.g_depth64.u_ram/u_macro/waddr_in[4]; 1 of 11659 endpoints miss, by 0.008954 ns in all
    PASS  power        3 of 3 items passed, 892 s
    figures: power_mw=56.101 period_ns=0.8333 setup_slack_ns=0.010189 hold_slack_ns=-0.008954

The floorplan of this run derived the outline from the synthesized area,
as before: with the rings' read multiplexers the cells grew from 7,656 to
7,840 um2 and the die from 118.368 x 153.360 to 119.232 x 155.520 um
(18,543 um2, against the limits' 17,970 to 18,335 um2). The same growth
stopped the top's floorplan in CI (PDN-0179 on M7). Commit ``c19efba``
freezes the core at release 1.1's size, so this run's figures hold for a
die 2.1 % larger than the one that will be released.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r7``
     - ``vu_fold-r8``
     - ``vu_fold-r9``
   * - sign-off ``power_mw``
     - 60.01
     - 58.37
     - 56.10
   * - logic without register files (mW)
     - 26.94
     - 25.29
     - 23.02
   * - clock tree (mW, buffers)
     - 6.37 (722)
     - 5.82 (827)
     - 3.66 (452)
   * - flip-flops' internal power (mW)
     - 7.71
     - 6.34
     - 6.38
   * - combinational (mW)
     - 10.51
     - 10.72
     - 10.91
   * - hold buffers (mW, count)
     - 0.71 (2,544)
     - 0.94 (4,470)
     - 0.60 (3,415)
   * - setup / hold slack (ps)
     - +15.2 / +0.7
     - +5.4 / +1.7
     - +10.2 / -9.0
   * - clock-port latency SS / TT / FF (ps)
     - 213.9 / 167.4 / 143.6
     - 280.4 / 215.7 / 182.5
     - 203.5 / 159.1 / 136.5
   * - die (um)
     - 118.368 x 153.360
     - 119.232 x 155.520
     - 119.232 x 155.520

The logic fell by 3.92 mW (14.6 %), most of it in the clock tree (2.71 mW)
and the three delay lines. The partition is 0.10 mW over its target of
56.0 mW. The clock-port latency fell 10 ps below the statement, which the
top's balance takes from the specification.

One hold path misses at FF: the FFT's input index into the write address of
the 64-entry register file, 9.0 ps short in both modes. The register
file's pins need their hold margin at every corner. The ECO ended on the
same figure (``eco: worst setup 10.2 ps, worst hold -9.0 ps``). Its cause
in the new tree has not been read.

Not run on this layout: the other sign-off checks, flat timing and the top.
The next run is the same code on the frozen outline (commit ``c19efba``),
with the hold miss read on it.
