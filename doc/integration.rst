Oronsay-VU integration
======================

``oronsay_vu`` is handed to the SoC as a hard block of 531.792 x 335.880 um.
It holds four copies of the hardened partition ``vu_fold`` in one row along
its north edge, with the top's own logic in a band under them, and it takes
its supply from bumps on M9. Ports, registers and word formats are in the
Oronsay-VU interface manual, and the design in the Oronsay-VU
specification. The runs behind every figure here are listed in section
Views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Reaches
   * - ``clk``
     - 833.3 ps
     - 10 ns
     - the core, the cube banks and the partitions
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the configuration ring

The two clocks are asynchronous. In mode ``shift`` the SoC holds
``scan_en`` and ``scan_mode`` at 1.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean arrival of ``clk`` at the top's own
registers. The SoC must therefore clock the registers that face the block's
ports at the arrival of ``clk`` at the block's pin plus the latency below.
The latency is taken from the ``clk`` pin, with an ideal edge there, to the
mean over the 2,714 registers of the top that ``clk`` reaches. The
partitions and the cube banks are macros at this level and do not count.

.. list-table:: Latency from the ``clk`` pin (``oronsay_vu-r9``, ps)
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest register
     - Latest register
   * - SS
     - 433.7
     - 415.0
     - 457.2
   * - TT
     - 339.8
     - 325.5
     - 362.5
   * - FF
     - 291.0
     - 278.9
     - 315.4

Inside the block, the top's tree is balanced to the partition's stated
clock-port latency of 213, 167 and 143 ps at SS, TT and FF, from a 17 ps
transition at the partition's ``clk`` pin, which the routed partition must
meet within 20 ps (specification, section Partition timing). ``make
vu_fold-latency`` measures ``vu_fold-r7`` at 213.9, 167.4 and 143.6 ps
(mean over its 5,699 registers and register-file clock pins).

Port budgets
------------

A budget is the share of the period that lies outside the block, counted
from the mean clock arrival of the port's clock. An input must arrive at its
pin no later than ``-max`` after that arrival. For an output, the SoC has
``-max`` from the pin to its capture register, setup included. With
``-min`` at 0, no input may change before the mean arrival, and an output
may change from the mean arrival on, so the SoC's path from an output pin
must cover its capture register's hold time. Every input is characterised
with a ``BUFx4_ASAP7_75t_R`` driver and every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - ``-max`` (ps)
     - ``-min`` (ps)
   * - ``west_valid``, ``west_first``, ``west_data``
     - ``clk``
     - ``func``, ``shift``
     - 350
     - 0
   * - ``west_ready``
     - ``clk``
     - ``func``, ``shift``
     - 350
     - 0
   * - ``east_valid``, ``east_data``
     - ``clk``
     - ``func``, ``shift``
     - 420
     - 0
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``
     - ``func``, ``shift``
     - 4,000
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - ``func``, ``shift``
     - 4,000
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - ``func``, ``shift``
     - 4,000
     - 0

``rst_n`` and ``ring_rst_n`` are asynchronous and have no budget.
``scan_en`` and ``scan_mode`` are static in each mode.

The partition's own budgets, against the mean clock arrival at its
registers, are 333.3 ps on each side in ``func`` and 4,000 ps in ``shift``,
with ``-min`` at 0 (specification, section Partition timing).

Pins
----

Pin places are the centres of the pins in the abstracts, from the lower left
corner of each level.

.. list-table:: ``oronsay_vu`` (``oronsay_vu-r9``)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place (um)
   * - west
     - M4
     - ``west_ready``, ``west_valid``, ``west_first``, ``west_data[31:0]``
     - y 138.636 to 158.076
   * - east
     - M4
     - ``east_valid``, ``east_data[47:0]``
     - y 136.620 to 160.092
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - x 236.508 to 259.308
   * - south
     - M5
     - ``clk``, ``rst_n``
     - x 265.884 and 267.420
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``
     - x 272.412 to 277.404

``VDD`` and ``VSS`` are the M9 straps, 99 a rail, across the whole block.
The abstract obstructs M1 to M9 over the block up to 1.071 um below its
north edge, so the SoC routes nothing across it.

.. list-table:: ``vu_fold`` (``vu_fold-r7``), 118.368 x 153.360 um
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place (um)
   * - west
     - M4, every second track
     - ``win_valid``, ``win_chirp``, ``win_walk``, ``win_data``, ``cfg_fold``
     - y 6.444 to 33.516
   * - east
     - M4, every third track
     - ``out_score_valid``, ``out_score``, ``out_spec_valid``, ``out_spec``
     - y 12.252 to 22.476
   * - south
     - M5, every fourth track
     - ``scan_in[7:0]``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out[7:0]``
     - x 57.468 to 60.924

The partition's ``VDD`` and ``VSS`` are its M7 straps, 12 a rail, and its
abstract obstructs M1 to M7.

Supply and bumps
----------------

The block has one supply rail, ``VDD``, and ground, ``VSS``. The static
drop is analysed at TT with 0.70 V at the bumps, and the drop up to the
bumps belongs to the SoC. The block's share is 1.0 % of the supply inside a
partition and 2.0 % in the top (specification, section Power), and the
analysis assumes the bump map below.

Each bump is a 16 um pad on M9 that contacts every M9 strap of its rail
beneath it. Each rail has its own square lattice, and the ``VSS`` lattice
is offset from the ``VDD`` lattice by half a pitch in both directions.
Over the cube banks (x 190.30 to 341.42 um, y 116.64 to 176.16 um) the
lattice is finer, and a coarse bump gives way where it would lie within
18 um of a fine one.

.. list-table:: Bump map (``oronsay_vu-r9``)
   :header-rows: 1

   * - Zone
     - Pitch a rail (um)
     - ``VDD`` bumps
     - ``VSS`` bumps
   * - whole block, both zones
     - 34.56 and 25.92
     - 137
     - 131

The drop analysis feeds each bump at every strap of its rail under the pad,
at the pad's centre and 5.4 um either side, which gives 1,146 feed points
on ``VDD`` and 1,020 on ``VSS``. ``make oronsay_vu-bumps`` writes the bump
places and checks the feed points against the sign-off configuration.

The combined drop, the partition's own drop added to the top's drop at each
partition, is at most 1.36 % on ``VDD`` and 1.76 % on ``VSS`` against
3.0 % (``make ir-combined`` on ``vu_fold-r7`` with ``oronsay_vu-r9``: the
partition 0.84 % on each rail, the top 0.47 to 0.52 % on ``VDD`` and 0.88
to 0.92 % on ``VSS`` at the four partitions).

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser in ``clk``. ``ring_rst_n`` passes through a two-flop
synchroniser in ``ring_clk`` and is asserted and released at ``ring_clk``
edges, so it acts only while ``ring_clk`` runs. The SoC may drive either
reset from any clock, and ``scan_mode`` bypasses both synchronisers. At
power-up the SoC must apply both resets, each for at least its minimum
length with its clock running. At power-up, and wherever both resets are to
act together, ``rst_n`` must stay low until at least three ``ring_clk``
periods after ``ring_rst_n`` falls. The ring's registers reset only from
the third ``ring_clk`` edge after ``ring_rst_n`` falls and the shadow
register has no reset, so a core reset that ends earlier can find the
request at its power-up value and apply the power-up shadow word as a
random configuration, possibly with enable 1.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - Outcome
   * - ``rst_n``
     - 16 ``clk`` cycles and at least three ``ring_clk`` periods, with
       ``ring_clk`` running
     - The input, the ring slots, the windows, the partitions and the east
       port return to idle, the running bin count and the chirp counter
       restart, and the framing error clears. The configuration registers
       return to enable 0, L = 1,024 and walk 0 until the next update. An
       update whose request is high when the reset ends is applied then,
       without its clear bit. ``west_ready`` is low and ``east_valid`` is
       0 while the reset is in effect.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - The shift register, the request, the pending update and the
       acknowledge synchroniser return to idle. The shadow register and
       the core's configuration keep their values, and an update whose
       request was raised before the ring's registers enter reset is still
       applied by the core, unless the core reset is in effect too when the
       ring reset clears the request, which drops the update.
       ``ring_shift`` and ``ring_update`` are ignored while the ring's
       registers are in reset.

Both resets together, with ``rst_n`` held as above, return both sides to
idle, with the configuration at its reset values. A west sample taken at
the first ``clk`` edge after ``rst_n`` falls is lost, and memories are not
cleared.

Configuration ring
------------------

The ring is a 29-bit shift register in ``ring_clk``. While ``ring_shift``
is 1 it moves one place a cycle towards bit 28, taking ``ring_in`` into bit
0, and ``ring_out`` is bit 28. A word is therefore shifted in with bit 28
first, and the word read back leaves with bit 28 first.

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
     - as written, before clamping
   * - 15:0
     - walk rate
     - bins per chirp per unit fold, x 2^16, unsigned
     - as written

A ``ring_clk`` edge with ``ring_update`` at 1 and ``ring_shift`` at 0 is an
update, and an update while shifting is ignored. The update copies the word
into a shadow register and raises a request, which a two-flop synchroniser
brings into ``clk``. With no transfer under way the core copies the shadow
into its configuration registers at the third or fourth ``clk`` edge after
the update, and answers with an acknowledge through a second synchroniser.
An update's clear bit removes the framing error only where that update
reads the error back as 1, so an error that the read-back does not show
stays set for the next update (specification, section Configuration
ring). An update that arrives while the request or the synchronised
acknowledge is high is held in a pending register, a later one replacing
it, and applied once both are low. Updates must be at least six
``ring_clk`` periods apart to be applied one by one.

A beam takes the configuration that the core registers hold at its first
sample, so an update must have reached the core before the first sample of
the beam that it configures.

Test
----

The block has nine scan chains, chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``. Each of chains 0 to 7 runs through one chain of every
partition and a segment of the top. ``scan_mode`` must be 1 during scan
tests, and ``scan_out`` is held low while it is 0.

Views
-----

``make views`` builds every hand-off view from the routed databases and
the committed constraints into ``build/views/``, one folder a level, and
fails when an input is missing. The inputs are make variables:
``VIEWS_FOLD_ODB`` and ``VIEWS_FOLD_GDS`` (default
``build/vu_fold/eco/6_eco.*``), ``VIEWS_TOP_ODB`` and ``VIEWS_TOP_GDS``
(default ``build/oronsay_vu/eco/6_eco.*``), the databases after each
level's ECO.

.. list-table::
   :header-rows: 1

   * - View
     - ``vu_fold/``
     - ``oronsay_vu/``
     - Made by
   * - layout
     - inside the top's
     - ``oronsay_vu.gds``
     - the top's flow, with the routed partition merged in
   * - abstract
     - ``vu_fold.lef``
     - ``oronsay_vu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing model, SS, TT, FF
     - ``vu_fold_SS.lib`` and so on
     - ``oronsay_vu_SS.lib`` and so on
     - ``write_timing_model``, one OpenROAD session a corner
   * - netlist
     - ``vu_fold.v``
     - ``oronsay_vu.v``
     - ``write_verilog``, without fill, taps and decaps
   * - parasitics, SS, TT, FF
     - ``vu_fold_SS.spef`` and so on
     - ``oronsay_vu_SS.spef`` and so on
     - ``extract_parasitics`` with the kit's OpenRCX rules
   * - constraints of each mode
     - ``vu_fold_func.sdc``, ``vu_fold_shift.sdc``
     - ``oronsay_vu_func.sdc``, ``oronsay_vu_shift.sdc``
     - copies of the committed constraints
   * - budgets for integration
     - ``vu_fold_budgets.sdc``
     - ``oronsay_vu_budgets.sdc``
     - ``flow/views/budgets.py``

The timing models are written in mode ``func`` from the level's constraints
without ``set_driving_cell``, because ``write_timing_model`` counts a
port's driving cell into every arc. They use the level's own extracted
parasitics and propagated clocks. The top's model is made on the
partition's new model of the same corner. ``scan_en`` is left free in this
mode, so the models time the scan inputs at 833.3 ps.

The kit's OpenRCX rules hold one process corner, so one extraction serves
every corner and is written under the names of SS, TT and FF. The
constraints source the sign-off tool's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which a timer that reads them needs as well.

A Liberty model carries setup and hold arcs from every input to its clock,
clock-to-output arcs, pin capacitances and the area. It also carries the
earliest and latest arrival from each clock pin as ``min_clock_tree_path``
and ``max_clock_tree_path``, which is the only clock latency that the format
holds. A budget has no place in it: the stated clock-port latency and its
tolerance, the port budgets, the mean clock arrival that they count from,
derates, uncertainty and the second mode are not in the model. These are in
the budget fragments, which define Tcl variables for the level that places
the block (``vu_fold_clock_latency(SS)``, ``vu_fold_port_budgets`` and so on),
and the comment of each Liberty library names them. The partition's figures
are make variables (``VIEWS_FOLD_LATENCY_SS`` and so on) that follow the
specification's statement.

After the views are written, ``make views`` reads each of them once and
writes ``build/views/readback.txt``:

- each abstract and the three models of its level in OpenROAD, with the
  pins of the abstract and of every model compared, the level linked in a
  frame of its own ports, the mode ``func`` constraints and the budget
  fragment read on that frame, and one setup and one hold query at each
  corner; then, with the frame's clock propagated, the arrival at the
  worst output through the model's clock-to-output arc at each corner,
  which must fall from SS to TT to FF,
- each netlist in OpenSTA, linked on the kit's Liberty (the top's on the
  partition's models), with the mode ``shift`` constraints, the SPEF of
  each corner with every loaded driver annotated, and one query a corner,
- the GDS in KLayout, with one top cell ``oronsay_vu`` that places four
  ``vu_fold``, the partition holding its standard cells with their shapes
  and its four register files, and the partition's cells the same, master
  for master, as in the routed partition's own GDS.

The slacks in the read-back report only show that the views time. The
frame's clocks are ideal, so its slacks are not those of the block.
``make views-fails`` shows the read-back failing on an abstract cut in half,
on a GDS without the partition, on a missing model, and on a fast model
that holds the slow corner's delays (the SS model under the FF library's
name).

Each model is written in an OpenROAD session of its own, with only its
corner's Liberty loaded (``flow/oronsay_vu/abstract.tcl`` for the
partition, ``flow/views/top_model.tcl`` for the top). With several corners
loaded in one session, ``write_timing_model`` gives the fast model the slow
corner's clock-to-output, which hides hold misses at the level above; the
corner-order item of the read-back catches that case. On the views of
``vu_fold-r7`` and ``oronsay_vu-r9`` the arrivals were 508.3 / 362.6 /
287.2 ps at ``vu_fold/out_spec[14]`` and 749.9 / 606.8 / 531.4 ps at
``oronsay_vu/scan_out[7]`` at SS / TT / FF.

With ideal clocks, OpenSTA takes the SS model's ``max_clock_tree_path``
(252.6 ps for ``vu_fold-r7``, the first model read) off the partition's
clock-to-output arcs at every corner, not each corner's own: in the
read-back frame, ``out_spec[13]`` arrived at 150.7 ps at SS and -11.3 ps at
FF with the ideal clock, against 403.3 and 241.3 ps through the arc once
the clock is propagated. Sign-off, flat timing and the top's flow after
its clock tree time propagated clocks. The top's placement stages time the
partitions with ideal clocks and repair no hold there, so they see the
partitions' outputs up to 81.5 ps (252.6 less 171.1 ps) early at FF.

.. list-table:: Runs behind the current views
   :header-rows: 1

   * - Level
     - Run
     - Commit
   * - ``vu_fold``
     - ``vu_fold-r7``
     - ``f53b854``, rebuilt unchanged from an empty ``build/`` at ``dcf3222``
   * - ``oronsay_vu``
     - ``oronsay_vu-r9``
     - ``1dcc1f3``

``make views`` ran on these runs' databases within ``make own-checks``,
and its read-back passed. The views were not read by any tool other than
OpenROAD, OpenSTA and KLayout, the timing models were not compared with
flat timing of the netlists, and the assembled GDS was not checked for DRC
or LVS here.
