oronsay_vu-r5 and oronsay_vu-r6: clock plan from the data flow
===============================================================

``oronsay_vu-r4`` missed skew (275.5 ps over both levels), clock slew
(132.5 ps at TT), port-register skew (63.9 ps), hold at FF (-13.6 ps), and
left ``scan_en`` without a tree. Its tree was the tree builder's over the
whole strip, with a partition trunk balanced afterwards and the E2 offset
hung on BUFx2 buffers with 30 loads.

Cause and fix
-------------

The top's clock now follows the plan of the specification (section Clock
trees): ``flow/oronsay_vu/clock_plan.tcl`` builds a partition trunk and a
group trunk from a root above the ``clk`` pin, finds the sink groups by
query (mouths, skid, selector, centre) and gives each group a root for its
ungated registers and one for its clock gates; the tree builder builds
below those roots only (``-clk_nets``). ``clock_balance.tcl`` then delays
the roots with SLVT BUFx4 buffers, choosing each count for the smaller miss
at SS and FF, until every group meets the partitions' pin arrival plus the
stated latency. The E2 offset is gone. From the clock-tree stage log of
``oronsay_vu-r5``::

    balance: one BUFx4_ASAP7_75t_SL adds 22.6 ps at slow
    balance: one BUFx4_ASAP7_75t_SL adds 13.8 ps at fast
    balance: partition pins from 224.9 to 226.3 ps at slow, target 439.3 ps
    balance: 116 delay buffers, target 439.3 ps at slow, 301.3 ps at fast

Judged at the clock-tree stage with ``make clock-figures
FIGURES_DEVELOPMENT=1`` (placement parasitics, ``vu_fold-r6`` as
placed-and-routed with estimated wires): skew over both levels 54.8 /
53.9 / 57.6 ps at SS / TT / FF, insertion at most 521.8 ps, the
partitions' means 1.4 ps apart, E2 within 20 ps of its partition's mean
except u_fold2 and u_fold3 at FF (-21.8 and -22.3 ps, where the estimate
also put the partitions' latency 18 ps above its routed figure).

The same run took ``scan_en`` off case analysis in the flow, which gave it
a buffer tree (a BUFx12 at the port and 51 buffers behind it), put the
partitions' chains into the RTL, and sized the window bus's drivers up
(2,240 cells: the E2 flops to SDFHx4 and the cells between them and the
pins to x4).

Results
-------

``oronsay_vu-r5`` was routed on the ``vu_fold-r6`` views (38 minutes, 0
violations), its ECO moved 21 cells one flavour slower for hold
(``eco: worst setup 57.9 ps, worst hold 0.1 ps``), and
``signoff run signoff/oronsay_vu.toml --record`` ended in SIGNOFF FAIL:
equiv, rtl, slack, clocks and levels failed only because their pending
rows had nothing left to hold; electrical and drc failed for real.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oronsay_vu-r4``
     - ``oronsay_vu-r5``
   * - setup / hold slack (sign-off)
     - +47.7 / -13.6 ps
     - +57.9 / +1.9 ps
   * - clock skew, top alone
     - 151.8 ps
     - 44.4 ps
   * - clock slew at TT
     - 132.5 ps
     - 54.9 ps
   * - port registers from the mean
     - 63.9 ps
     - 21.6 ps
   * - static drop
     - 1.64 %
     - 1.15 %
   * - power
     - 342 mW
     - 347 mW
   * - equiv, rtl, gatesim
     - FAIL
     - PASS
   * - drc
     - not run
     - FAIL, 1,872 M4.W.3

Electrical::

    fail slew/func/SS: 53 pins over; worst scan_out_gate_7/B 1.479 ns (at most 0.32)

``scan_mode`` was still held by case analysis in the flow, so repair left
its net alone, as it had ``scan_en``'s. ``oronsay_vu-r6`` leaves it free
too; it was routed (41 minutes) and its ECO gave ``eco: worst setup
91.0 ps, worst hold 0.7 ps``, but it was not signed off, and its
own drop stage failed and was not read.

DRC::

    fail rule/M4.W.3: 1872 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (68.34, 321.60)

The markers lie on the register-file bars inside the partitions: the
0.312 um straps of ``vu_fold-r6``'s mesh got a via whose M4 plate is
312 x 96 nm, 96 nm being four times the minimum width. The partition's own
drc had passed, because the deck runs on a sample of windows (39 of 192),
none of them over a register file. Straps of 0.216 um also get a 96 nm
plate; 0.12 um straps get a 104 x 24 nm plate, and 0.12 um straps every
0.27 um solve to 0.66 % on VDD and 0.51 % on VSS on ``vu_fold-r6``'s
placement. That grid is in ``flow/vu_fold/pdn.tcl``; its rebuild
(``vu_fold-r7``) and the top on its views have not been run to the end.

``make clock-figures`` on the routed pair (``vu_fold-r6`` with
``oronsay_vu-r5``) then read what the clock-tree stage did not::

    CHECK FAIL clock_skew_SS 105.7 ps over both levels, limit 100.0 ps
    CHECK FAIL clock_fold_mean_spread_SS partitions' mean arrivals 44.4 ps apart, limit 10.0 ps
    CHECK PASS clock_port_latency_u_fold0_SS 215.4 ps, stated 213.0 ps within 20.0 ps
    CHECK FAIL e2_offset_u_fold0_SS -58.3 ps from the partition's mean, stated 0 within 20.0 ps

The partitions keep their stated latency (215.4 / 168.2 / 144.6 ps), but
the routed partition trunk brings the clock to u_fold0 and u_fold1 at 259
and 255 ps and to u_fold2 and u_fold3 at 221 and 215 ps, against 1.4 ps of
spread at the clock-tree stage; skew is 105.7 / 99.6 / 106.7 ps at SS / TT /
FF and insertion at most 544.3 ps. Why the west half of the trunk came out
slower after routing has not been read yet.

Not run on the routed pair: flat timing, the layout figures, the combined
drop, the views and the net simulations (scan shift, four-state, window
probe).

.. image:: images/oronsay_vu_groups_r5.png
   :width: 600

Sink groups of ``oronsay_vu-r5``: banks (green), window reader E1
(yellow), distribution registers E2 (cyan), capture registers (magenta),
skid (red), selector (dark green), writer (purple).

.. image:: images/oronsay_vu_clock_r5.png
   :width: 600

The clock nets of ``oronsay_vu-r5``: the trunk from the south pin and the
two trunks along the band.

.. image:: images/oronsay_vu_route_r6.png
   :width: 600
