vu_fold-r8: FFT register rings, behind the FFT's clock gate
===========================================================

The FFT's delay lines of 16, 8 and 4 words were shift registers, 1,376
flip-flops clocked in every cycle of the workload and 2.34 mW of
``vu_fold-r7``'s 60.01 mW (doc/power.rst). Commit ``ee70bc3`` makes them
register rings of D - 1 rows and an output register, with a clock gate per
row (specification, Doppler FFT). In this run the row gates took the FFT's
gated clock, so they sat one gate level below the FFT's section gate.

Run
---

``make vu_fold-latency`` in a work tree of ``2f6e0a4`` with the RTL of
``ee70bc3`` (the rows' read multiplexer written as a packed array, the same
logic as the committed OR chain), 8 threads, beside the rebuild of release
1.1. Then ``signoff run signoff/vu_fold.toml --only power,slack -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r7`` (rebuilt, ``6_eco.v`` MD5 ``bb6a625d``)
     - ``vu_fold-r8``
   * - sign-off ``power_mw``
     - 60.01
     - 58.37
   * - logic without register files (mW)
     - 26.94
     - 25.29
   * - delay lines of stages 3 to 5 (mW)
     - 2.34
     - 1.10
   * - flip-flops' internal power (mW)
     - 7.71
     - 6.34
   * - clock tree (mW, buffers)
     - 6.37 (722)
     - 5.82 (827)
   * - hold buffers (mW, count)
     - 0.71 (2,544)
     - 0.94 (4,470)
   * - setup / hold slack (ps)
     - +15.2 / +0.7
     - +5.4 / +1.7
   * - clock-port latency SS / TT / FF (ps)
     - 213.9 / 167.4 / 143.6
     - 280.4 / 215.7 / 182.5
   * - core cell area (um2, own count without taps)
     - 8,376
     - 8,618

The rings saved what they were meant to, 1.2 mW in the lines and 1.4 mW
of flip-flop internal power, but the run is not usable as it stands. The
tree builder took each row gate as a sink of the FFT's gated tree and
hung a tree of its own below it, then delayed every other branch of the
partition to match. The clock-port latency rose by 67 ps at SS, which the
top's insertion limit of 600 ps (534.5 ps in ``oronsay_vu-r9``) cannot
absorb. Hold buffers rose by 1,926. At the tree, 1,078 hold buffers drove
registers of stages 3 to 5 and 1,718 drove further hold buffers, while the
rows' write nets (``feedback_i``, read for bit 5 of four rows of stage 3)
held none, which puts them on the scan hops between rows (``Q`` of one
row's register to ``SI`` of another's). The clocks of two rows part high
in the tree, so 5 % OCV on the uncommon part asks for more than a hop
gives. Those buffers switch only when a row is written.

Fix
---

Commit ``f1dee4a``: each row gate takes the free clock and the FFT gate's
enable ANDed into its own, which passes exactly the same edges from one
gate level higher (``vu_fold-r9``). The same commit sets larger
clock-tree leaves, judged at the tree on this run's placement (doc/power.rst).

Not run on this layout: the other sign-off checks, flat timing and the top.
