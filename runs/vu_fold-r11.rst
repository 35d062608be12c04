vu_fold-r11: a clock gate for the scorer's total
================================================

``vu_fold-r10`` drew 56.18 mW, 0.18 mW over the target. The activity table
(doc/power.rst) shows the scorer's total, its settle carries, the exponent
and the score word, 162 flip-flops, clocked at every edge of the scorer's
gate while they load only in the last seven edges of a bin (p + 290 to
p + 296). This run gives them a clock gate of their own,
``u_scorer.u_total_gate``, on the free clock with the scorer's gate
enable in its own, as the delay lines' row gates have.

Run
---

``make vu_fold-latency`` in a work tree of ``7b1345b`` with the scorer
change (the RTL of the commit that brings this record), 8 threads beside
the top's run, then ``signoff run signoff/vu_fold.toml --only power,slack
-j 4`` and ``--only clocks,electrical``::

    PASS  slack        36 of 36 items passed, 386 s
    figures: power_mw=55.954 period_ns=0.8333 setup_slack_ns=0.008517 hold_slack_ns=0.002364

The flow's ECO ended on ``eco: worst setup 8.5 ps, worst hold -2.0 ps``
with its own extraction. Sign-off's extraction gives +2.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r10``
     - ``vu_fold-r11``
   * - sign-off ``power_mw``
     - 56.18
     - 55.95
   * - logic without register files (mW)
     - 23.10
     - 22.89
   * - scorer (mW)
     - 1.87
     - 1.75
   * - flip-flops' internal power (mW)
     - 6.39
     - 6.21
   * - hold buffers (mW, count)
     - 0.67 (3,561)
     - 0.79 (4,120)
   * - clock tree (mW, buffers)
     - 3.64 (440)
     - 3.63 (489)
   * - setup / hold slack (ps)
     - +9.0 / +1.6
     - +8.5 / +2.4
   * - clock-port latency SS / TT / FF (ps)
     - 205.0 / 160.5 / 137.8
     - 213.1 / 167.0 / 143.6
   * - latest clock sink at SS (ps)
     - 231.3
     - 253.1

The partition meets its target of 56.0 mW by 0.05 mW. The logic fell
from 26.94 mW in release 1.1 to 22.89 mW, by 15.0 %. The new branch cost
559 hold buffers and 49 clock buffers, and it moved the clock-port latency
8 ps later at SS and the latest sink 22 ps later, so the statement changes
with it and the top must be built again on these views.

``--only clocks,electrical`` passed both (10 and 13 items). The port
registers lie within 29.1 ps of the mean clock arrival, against sign-off's
30 ps (``vu_fold-r10``: 24.5 ps), and the partition's clock skew rose from
39.3 to 51.9 ps; clock slew 49.9 ps at TT. The port figure has 0.9 ps of
room left and is listed in the README.

The routed partition, units coloured as in ``vu_fold-r7``'s picture
(``make vu_fold-picture``): resampler green, FFT yellow with its register
files, scorer cyan, spectrum buffer magenta.

.. image:: images/vu_fold_route_r11.png
   :width: 600

Rebuilt and signed off
----------------------

The machine was replaced after this run. ``make vu_fold-latency`` from an
empty ``build/`` at ``b2dca14`` (8 threads), whose partition inputs equal
those of the release commit, gave the same clock-port latency::

    corner SS transition 17.0 ps sinks 5724 mean 213.1 ps min 190.3 ps max 253.1 ps
    corner TT transition 17.0 ps sinks 5724 mean 167.0 ps min 147.2 ps max 200.8 ps
    corner FF transition 17.0 ps sinks 5724 mean 143.6 ps min 125.0 ps max 173.8 ps

``make signoff SIGNOFF_FLAGS=--record`` then ran the full sign-off of this
layout beside the top's build (``-j 6``, 29 minutes)::

    figures: ... power_mw=55.954 period_ns=0.8333 setup_slack_ns=0.008517 hold_slack_ns=0.002364 ...
    SIGNOFF PASS vu_fold: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power, setup and hold equal the first run's. Clocks: port registers within
29.1 ps of the mean (sign-off's limit is 41.7 ps, 5 % of the period),
clock skew 51.9 ps, slew 49.9 ps at TT. Static drop 0.66 % on VDD and
0.51 % on VSS with ideal supplies on the partition's M7 pins. Mutants: 30
of 30 caught over all modules and 15 of 20 in control logic (at least 14),
the survivors in the scorer's settle and valid pipeline, the FFT enable
and a twiddle index pipeline. Coverage 100 % of lines and branches.
``signoff run signoff/vu_fold.toml --release -j 4`` on the same layout
ended in ``SIGNOFF PASS vu_fold: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``.
