Oronsay-VU hold buffers
=======================

Hold repair (``repair_timing -hold`` in the flow) inserts
``BUFx2_ASAP7_75t_R`` buffers named ``hold`` and a number. When the load
sits inside a kept module, repair puts the module's path ahead of the name
(``u_fft.u_stage7/hold9734``), so a buffer is known by its leaf name. The
figures below come from ``make hold-account`` on the routed databases of
``vu_fold-r5`` (after its ECO) and ``oronsay_vu-r4``. The release run will
replace them.

Each buffer is counted once, its area is that of its master, and the share
is taken against the area of all cells with a signal pin (macros, fill,
taps and decaps left out). A buffer takes the class of the worst hold path
through it at FF in mode ``func``, with ``scan_en`` free as hold repair saw
it, propagated clocks and placement estimates of the parasitics. At the top
the partitions are timed through their FF model.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Area (um2)
     - Share
     - Limit
   * - ``vu_fold``
     - 2,204
     - 160.67
     - 1.90 %
     - 8 %
   * - ``oronsay_vu``
     - 2,713
     - 197.78
     - 9.30 %
     - 10 %

The layout figures (Oronsay-VU figures across both levels, section Routed
figures) count only names that begin with ``hold``. They miss 89 buffers of
the partition and 529 of the top, and give 1.82 % and 7.49 %.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cause and remedy
   * - window and configuration inputs to the port registers (E3)
     - 1,274
     - The ``-min`` budget of an input is 0 against the mean clock arrival,
       and only an input buffer and a short wire lie between the pin and
       its port register. The register's hold time, the 8 ps of hold
       uncertainty and any lateness of its clock are therefore made up with
       buffers, about 4.5 for each of the 283 ports. A ``-min`` budget that
       credits the E2 register's clock-to-output delay and the channel wire
       would remove most of them, but the specification gives no such
       credit.
   * - scan chain, inside one unit
     - 327
     - A hop from Q to SI holds no logic, so any skew between two neighbours
       of a chain beyond the clock-to-output delay is buffered. 257 are in
       the FFT. Chains stitched in the order of the clock tree's leaves,
       after the tree is built, would need few.
   * - scan chain, from one unit to another
     - 336
     - As above, where the chain crosses from one clock gate's branch to
       another (resampler to FFT 91, scorer to FFT 78, resampler and port
       registers 75). Ending each gated section's segment where the next
       begins, or a lockup latch at the crossing, would remove them.
   * - into and out of the register files
     - 214
     - 184 are on the FFT's writes into the spectrum buffer. The register
       files have a typical view only and take twice the derate (0.90
       early) at every corner. FF views of the register files would let
       them take the ordinary derate.
   * - scan inputs
     - 28
     - ``scan_in`` to the first flop of a chain, with ``-min`` 0 as for the
       window inputs.
   * - resampler output to the FFT input register
     - 20
     - Registers behind two clock gates.
   * - ``rst_n`` and ``scan_en``
     - 5
     - To the reset register at the port, with ``-min`` 0.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cause and remedy
   * - scan chain, inside one unit
     - 980
     - The top's registers sit behind the clock gates of the writer, of
       each ring slot, of the window register, of each distribution and
       capture register and of the selector, and the chains are ordered by
       place after global placement, not by branch. Q to SI holds no logic,
       so the skew between branches is buffered (writer 270, the four
       mouths' distribution registers 431, reader 140). Stitching by clock
       arrival after the tree would remove most of them.
   * - scan chain, from one unit to another
     - 825
     - As above across units, mostly among the selector's input registers
       and the selector (297), from a mouth's capture register into the
       next mouth's distribution register (233) and from the writer to the
       reader (119).
   * - E1 to E2, at the mouths of ``u_fold0`` to ``u_fold3``
     - 17, 0, 362, 211
     - Each mouth's distribution registers (E2) wait for their partition
       and are clocked 78, 22, 42 and 73 ps after the window register (E1)
       at mouths 0 to 3. E1 stands beside the banks, under mouth 2, and
       mouths 1 and 3 lie 120 to 140 um from it, so the lateness is
       buffered at mouths 2 and 3, while the wire of about 260 um to mouth 0
       covers most of its own. An E1 clock that waits with E2 would remove them.
   * - inside the reader
     - 111
     - Window assembly into E1, across the slot and window clock gates.
   * - into the cube banks
     - 90
     - The writer's address and data into the banks, with the banks'
       typical view and doubled derate, as in the partition.
   * - ``west_data`` and ``west_first`` to the skid buffer
     - 90
     - The west inputs have ``-min`` 0 against the mean clock arrival.
   * - other paths inside the top
     - 27
     - Skid buffer 9, capture to the selector's input 6, selector 5,
       configuration synchroniser 4, reset synchroniser, writer and one
       partition scan output.

No buffer lies on a path into a partition's window pins (E2 to E3), since
the partition repairs those paths inside itself. The top is 0.70 points
under its limit, and two in three of its buffers sit on scan paths, which
the chain order decides.
