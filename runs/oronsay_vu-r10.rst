oronsay_vu-r10: the top on vu_fold-r10 with the balance by power
================================================================

The first top on the partition with the register rings, and the first
with the balance that chooses its delay pairs by power and places each
clock gate's delay behind the gate (flow/oronsay_vu/clock_balance.tcl).
It also carries the selector's spectrum gate for the winning fold and the
flow's scan budget for ``scan_out``.

Run
---

``make oronsay_vu`` in the work tree of ``vu_fold-r10`` (commit
``c19efba``) with the balance of this session's first version: the
first round aimed at 90 % of each need, a pair's runs in the order of
their masters' names, and a pre-route setting of the clock nets' layers.
Review rows PR-11, PR-12 and PR-14 then changed those three, in commit
``7b1345b``, which this run does not carry. The clock-port latency was
stated at 205 / 138 ps from ``vu_fold-r10``. Then ``signoff run
signoff/oronsay_vu.toml --only power,slack,clocks,electrical -j 6``, with
``vu_fold-r10``'s full run beside it::

    FAIL  clocks       ...
            fail slew/shift/TT: 61.185 ps (at most 60), u_reader/win_data[253]$_DFF_P_/CLK; 1 of 2807 pins over
    PASS  power        4 of 4 items passed, 177 s
            note: each vu_fold counts with the 56.18 mW of its own run
    figures: power_mw=332.45 period_ns=0.8333 setup_slack_ns=0.073458 hold_slack_ns=0.003538

Slack and electrical passed. At the clock-tree stage the balance placed
158 delay buffers (1,172 uW by its trial figures at slow) against
``oronsay_vu-r9``'s 191; the ECO ended on ``eco: worst setup 73.5 ps,
worst hold 3.5 ps``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r9`` (release 1.1)
     - ``oronsay_vu-r10``
   * - sign-off ``power_mw``
     - 349.0 (partitions at 60.01)
     - 332.45 (partitions at 56.18)
   * - top's own logic (mW)
     - 16.25
     - 14.97
   * - top's clock tree (mW, buffers)
     - 5.64 (636)
     - 4.67 (605)
   * - captures at the selector (mW, four)
     - 0.24
     - 0.08
   * - setup / hold slack (ps)
     - +29.3 / +5.2
     - +73.5 / +3.5
   * - top clock skew (ps)
     - 42.2
     - 58.2
   * - clock slew at TT (ps)
     - 50.4
     - 61.2

The top's own logic fell by 1.28 mW, most of it in the clock tree's
delay buffers, so the top gives the 1 mW that the block's target asks of
it. The block misses 332.0 mW by 0.45 mW because its partitions stand at
56.18 mW; with ``vu_fold-r11``'s 55.95 mW the same top would count
331.5 mW, a figure that still has to be measured on a top built on those
views.

The worst setup path at SS still ends on a clock gate's enable (review
row PR-10), now ``u_writer/g_slot[4].u_slot_gate/u_icg/ENA`` from
``u_reset/core_pipe[2]``, at +73.5 ps against r9's +29.3 ps on
``g_fold[0].u_dist/u_dist_gate``. The reset register's clock arrives at
0.491 ns, its fan-out through four buffers reaches the enable at 0.987 ns,
and the gate's clock pin sees the next edge at 1.148 ns.

Clock slew fails at one leaf of the reader's window clock,
``clknet_leaf_9_u_reader/window_clk``: 18 loads over 85 um (173.3 to
258.3 um) on one BUFx16f SLVT, flow extraction 61.2 ps at TT. The leaf
split (flow/oronsay_vu/leaf_split.tcl) left it whole because one of its
loads is a clock inverter (``CKINVDCx10``) that drives further sinks, and
the split takes only nets that drive sinks alone. The mouths' dense
distribution leaves, which set release 1.1's worst slew, read 48.3 ps.

The routed top (``make oronsay_vu``'s picture, 1,000 px):

.. image:: images/oronsay_vu_route_r10.png
   :width: 600

Not run on this layout: the other sign-off checks, the own checks (flat
timing, clock figures with E2, layout figures, drop, views, scan shift,
four-state, gate edges on the netlists).
