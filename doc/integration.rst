Oronsay-VU integration notes
============================

These notes list what the SoC must provide around each ``oronsay_vu``
instance. Ports, registers and word formats are in the interface manual,
the design itself in the specification.

Clocks
------

``clk`` runs at 1.2 GHz (833.3 ps) in functional mode and at 100 MHz in
scan shift. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``.
The port budgets (west inputs and ``west_ready`` 350 ps, east outputs
420 ps, ring and scan ports 4 ns) count from the mean arrival of ``clk`` at
the block's registers, not from the ``clk`` pin. The SoC's clock tree must
therefore balance the interface registers on its side to that arrival. The
block's insertion delay (from ``clk`` to the mean register arrival) will be
stated here once the block's clock tree is built, and it is planned at
about 450 ps at SS.

Resets
------

``rst_n`` must be held low for at least 16 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Both are asserted
asynchronously and released through synchronisers inside the block. A
west sample offered in the first cycle after ``rst_n`` falls is lost.

Configuration
-------------

The configuration ring takes effect for the next beam. An update must be
applied at least 12 ``ring_clk`` periods before the first sample of the
beam that it configures, and updates must be at least six ``ring_clk``
periods apart to be applied one by one.

Power
-----

The block uses VDD and VSS only. Over the area of each instance the SoC
must place VDD and VSS bumps (16 um pads on M9 or above) on a 34.56 um
lattice per rail, the two rails half a pitch apart, with a 25.92 um lattice
per rail over the bank zone, each bump contacting every M9 strap of its
rail beneath it. The block's static drop from the bumps inwards is then
within 3 % of the supply. The drop up to the bumps belongs to the SoC. The
exact bump places are written by ``make oronsay_vu-bumps``.

Test
----

Nine scan chains are provided, chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``. ``scan_mode`` must be 1 during scan tests. It bypasses the
reset synchronisers, and ``scan_out`` is held low while it is 0.
