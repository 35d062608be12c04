oronsay_vu-r11: the repaired top on vu_fold-r11
===============================================

The top with the repaired framing-error clear, cut beams and ring reset
(commit ``9a7d47b``), the leaf split that also takes a leaf feeding one
branch of the tree, and, after its first sign-off, the ECO's flop pass
(commit ``e40acee``), on ``vu_fold-r11``'s views.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` in the working tree, on a new
machine whose ``build/`` started empty; the partition's stages had been
built there by ``make vu_fold-latency`` at ``b2dca14``, with the same
partition inputs, and were kept by their content stamps. The top was built
from synthesis at ``20cc0b3`` (6 threads, beside the partition's sign-off)::

    leaf split: clknet_leaf_0_u_reader\/window_clk, 30 sinks over 60.9 um, into 2
    leaf split: 4 leaves wider than 45 um, 4 buffers added
    balance: 176 delay buffers in place, 1402.7 uW by their trial figures at slow
    eco: worst setup 56.9 ps, worst hold -0.4 ps

Sign-off then failed ``slack`` alone among the checks that had ended::

    fail hold/func/FF: -0.000367 ns (at least 0), u_writer/write_data[5]$_DFF_P_/QN to g_bank[0].u_bank/u_macro/wdata_in[37]; 1 of 7956 endpoints miss

The ECO's common pass (flow/common/vt_eco.tcl) swaps cells of hold misses
one flavour slower, but it looks the timer's instance names up in the
database, where a bus index is kept escaped, so it never finds a flop such
as ``write_data[5]``, and the rest of that path is RVT hold buffers. The
run was stopped, and commit ``e40acee`` adds a flop pass to the top's ECO
(flow/oronsay_vu/eco.tcl) that takes the launching flop through
``sta_to_db_inst``::

    eco: hold flop u_writer/write_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: after the flop pass, worst setup 56.9 ps, worst hold 1.6 ps

``make oronsay_vu-eco`` (the ECO stage alone) and ``signoff run
signoff/oronsay_vu.toml -j 12 --record``, with the locked limits beside the
working tree::

    figures: ... power_mw=331.65 ... setup_slack_ns=0.056817 hold_slack_ns=0.001583 ...
    SIGNOFF PASS oronsay_vu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``vu_fold-r11``'s full sign-off in the same run also passed (its record).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r10``
     - ``oronsay_vu-r11``
   * - sign-off ``power_mw``
     - 332.45 (partitions at 56.18)
     - 331.65 (partitions at 55.95)
   * - setup / hold slack (ps)
     - +73.5 / +3.5
     - +56.8 / +1.6
   * - clock slew at TT (ps)
     - 61.2 (FAIL)
     - 59.7
   * - port registers from the mean (ps, limit 41.7)
     - not read
     - 31.6
   * - static drop VDD / VSS (%, limit 2.0)
     - not run
     - 1.04 / 1.39
   * - mutants, all / control
     - not run
     - 26 of 30 / 18 of 20
   * - synthesis cells
     - not read
     - 11,026

The block meets its power target of 332.0 mW by 0.35 mW. The clock slew
passes by 0.3 ps: the reader leaf that failed in ``oronsay_vu-r10`` is
split in two, and the worst pin is now ``u_reader/win_data[250]`` at
59.7 ps, so the 8 ps of room under 60 ps that was aimed for is not there.

Own checks
----------

Run in the working tree on these two sign-off folders (``make views
hold-account scan-sim xstate-sim window-probe gate-edges flat-timing
clock-figures layout-figures ir-combined``, side by side with the top's
sign-off).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views and read-back
     - pass
   * - hold-buffer account
     - pass: partition 3.50 %, top 4.44 % of logic-cell area (limits 8 and 10 %)
   * - scan shift
     - pass, 9 chains
   * - four-state
     - pass on RTL and netlists, ``ring_out`` known from the third
       ``ring_clk`` edge after ``ring_rst_n`` falls
   * - window probe
     - pass, 4 cycles from E0 to E4 in every partition
   * - layout figures
     - pass: SLVT 22.9 % of the partition's cells, 13.7 % of the top's (28 %)
   * - flat timing
     - FAIL: setup +13.1 ps (func SS) and hold +1.6 ps (func FF) pass, and
       so does E2 to E3 hold (+11.9 ps at FF, ``u_fold2``), but the window
       inputs change before their partition's mean clock at FF:
       ``u_fold0`` -4.3 ps, ``u_fold2`` -7.6 ps, ``u_fold3`` -2.2 ps
       against a budget of 0 (release 1.1: +1.2 ps)
   * - clock figures
     - FAIL: E2 of ``u_fold2`` at FF -22.1 ps from its partition's mean,
       against 0 within 20 ps; the others -18.0, -13.1 and -17.7 ps at FF,
       and within 16 ps at SS and TT. Skew 80.8 / 73.9 / 71.6 ps
       (limit 100), insertion 545.1 ps at SS (600), partition means within
       5.9 ps (10), clock-port latency within 2 ps of the statement
   * - gate edges
     - RTL part pass. The netlist part, run for the first time, stopped
       at a syntax error in its generated cell models (an initial
       statement ahead of a primitive's input declaration). With the
       models mended (sim/rules.mk) it compiles, and its Icarus run of
       the workload (75 minutes) fails: ``FAIL gate edges: 6016 east
       words, the case gives 6144``; not yet diagnosed
   * - combined drop
     - pass: at most 1.14 % on VDD and 1.36 % on VSS (limit 3 %)

Both failures have one cause: the mouths' registers (E2) are clocked too
early at FF. The balance meets each mouth's target at SS, where the E2
offsets lie between -11.6 and +4.1 ps, and its delay buffers shrink more
from SS to FF than the partitions' own latency does, so at FF E2 runs 13 to
22 ps ahead of the partitions' means and the window bits leave it early.
Release 1.1 had E2 at -11.7 to -3.2 ps at FF. This run places every clock
gate's delay behind the gate (commit ``7b1345b``), which moved the mouths'
gated branches, and review row PR-13 had named this risk. The real paths
hold (flat hold at FF +1.6 ps overall, +11.9 ps from E2 to E3 of
``u_fold2``), but the partition's input budget and the clock statement do
not. A fix needs the balance to aim the mouths at the FF target as well,
which has not been tried.

.. image:: images/oronsay_vu_route_r11.png
   :width: 600
