vu_fold-r7: register-file straps of 0.12 um, sign-off PASS
==========================================================

``oronsay_vu-r5`` failed the top's drc with 1,872 M4.W.3 markers, all at
the partitions' register files: ``vu_fold-r6``'s 0.312 um M5 straps over
each file got 1 x 2 cut arrays whose M4 plates are 312 x 96 nm, and the
deck allows no M4 shape that tall at that width. The partition's own drc
passed, since it reads 39 of its 192 windows and none fell on a file.

Fix
---

``flow/vu_fold/pdn.tcl`` (commit ``5395ad4``): the macro grid's M5 straps
are 0.12 um wide, 0.15 um apart, at a pitch of 0.54 um, which gives 24 nm
plates. Solved on ``vu_fold-r6`` with the new grid in a scratch session,
the drop was 0.66 % on VDD and 0.51 % on VSS.

Run
---

``make vu_fold-eco`` at commit ``4f599c2`` (the grid of ``5395ad4``; the
ECO script gained a hold pass, shared with the top): global placement
-14.8 ps at SS, detailed routing in 19 minutes with 0 violations. The
ECO's hold pass found no cell to change on the one path under its 5 ps
margin, ``scan_in[0]`` to ``walk_e3[1]`` at FF, -0.26 ps with the flow's
parasitics, whose four hold buffers are RVT already and whose flop has
less than 40 ps of setup room; sign-off's extraction reads it as met. Seven
cells went to SLVT for setup (``eco: worst setup 15.2 ps, worst hold
-0.3 ps``).

``make vu_fold-latency``, on the ECO database with the final SPEF, from
a 17 ps edge at the ``clk`` pin::

    corner SS transition 17.0 ps sinks 5699 mean 213.9 ps min 195.5 ps max 247.8 ps
    corner TT transition 17.0 ps sinks 5699 mean 167.4 ps min 152.3 ps max 194.6 ps
    corner FF transition 17.0 ps sinks 5699 mean 143.6 ps min 130.1 ps max 169.7 ps

All three lie within 1 ps of the statement (213 / 167 / 143 ps,
specification, Partition timing), which therefore stands.

Sign-off
--------

``signoff run signoff/vu_fold.toml -j 6 --record``: ``SIGNOFF PASS
vu_fold: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r6``
     - ``vu_fold-r7``
   * - static drop, VDD / VSS
     - 0.87 % / 0.88 %
     - 0.84 % / 0.84 %
   * - setup slack, func SS
     - +4.1 ps
     - +15.2 ps
   * - hold slack, func FF
     - +1.6 ps
     - +0.7 ps
   * - clock skew / slew / port registers
     - 38.6 / 22.0 / not read
     - 39.2 / 21.8 / 25.8 ps
   * - total power
     - 60.0 mW
     - 60.0 mW
   * - cell area
     - 8,459.6 um2
     - 8,449.8 um2
   * - die area
     - 18,152.9 um2
     - 18,152.9 um2
   * - wire length
     - 232,625 um
     - 231,656 um

Hold at FF keeps 0.7 ps alone, less than the 4 to 6 ps by which flat
timing has read partitions worse than alone; flat timing on the routed
pair decides whether that margin was needed. The internal skew stays at
39.2 ps, above the 30 ps that the closure plan aimed for.

.. image:: images/vu_fold_route_r7.png
   :width: 600

Rebuilt on a new machine
------------------------

The partition's inputs did not change after ``f53b854``, and a new
machine started with an empty ``build/``. ``make vu_fold-latency`` at
commit ``dcf3222`` rebuilt it from RTL in 62 minutes (21:14 to 22:16 UTC
on 23 December, beside other runs), with the same clock-port latency
(213.9 / 167.4 / 143.6 ps at SS / TT / FF). ``signoff run
signoff/vu_fold.toml -j 6`` (not recorded, because the figures did not
change) ended in ``SIGNOFF PASS vu_fold: 29 passed`` with the same figure
line as before: setup +15.194 ps, hold +0.709 ps, 61,068 cells at
synthesis, 18,153 um2 of die, 8,449.8 um2 of cells, 231,660 um of wire,
60.012 mW. The top's runs after ``oronsay_vu-r8`` use these views.

Picture
-------

The picture above was redrawn with ``make vu_fold-picture``
(``flow/vu_fold/picture.tcl``) from a rebuild of commit ``2f6e0a4`` in a
work tree on a new machine, whose ``6_eco.v`` has this run's MD5
(``bb6a625d``). The picture it replaces held only greys, since its palette
had no colour, while its caption named four.
