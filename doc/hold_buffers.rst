Oronsay-VU hold buffers
=======================

Hold repair (``repair_timing -hold`` in the flow) inserts
``BUFx2_ASAP7_75t_R`` buffers named ``hold`` and a number. When the load
sits inside a kept module, repair puts the module's path ahead of the name
(``u_fft.u_stage7/hold9734``), so a buffer is known by its leaf name. The
figures below come from ``make hold-account`` on the routed databases of
``vu_fold-r7`` (after its ECO, built at commit ``f53b854`` and rebuilt
unchanged at ``dcf3222``) and ``oronsay_vu-r9`` (after its ECO, commit
``1dcc1f3``).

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
     - 2,544
     - 185.46
     - 2.19 %
     - 8 %
   * - ``oronsay_vu``
     - 1,596
     - 116.87
     - 4.72 %
     - 10 %

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cause and remedy
   * - window and configuration inputs to the port registers (E3)
     - 1,414
     - The ``-min`` budget of an input is 0 against the mean clock arrival,
       and only an input buffer and a short wire lie between the pin and
       its port register. The register's hold time, the 8 ps of hold
       uncertainty and any lateness of its clock are therefore made up with
       buffers, about five for each of the 283 ports. A ``-min`` budget that
       credits the E2 register's clock-to-output delay and the channel wire
       would remove most of them, but the specification gives no such
       credit.
   * - scan chain, inside one unit
     - 382
     - A hop from Q to SI holds no logic, so any skew between two neighbours
       of a chain beyond the clock-to-output delay is buffered. 289 are in
       the FFT, 58 among the port registers. Chains stitched in the order
       of the clock tree's leaves, after the tree is built, would need few.
   * - scan chain, from one unit to another
     - 354
     - As above, where the chain crosses from one clock gate's branch to
       another (resampler to FFT 119, resampler to port registers 88,
       scorer to FFT 47). Ending each gated section's segment where the
       next begins, or a lockup latch at the crossing, would remove them.
   * - into the register files
     - 277
     - 232 are on the FFT's writes into the spectrum buffer and 28 on the
       FFT's own delay lines. The register files have a typical view only
       and take twice the derate (0.90 early) at every corner. FF views of
       the register files would let them take the ordinary derate.
   * - resampler output to the FFT input register
     - 82
     - Registers behind two clock gates, the FFT's clocked after the
       resampler's.
   * - scan inputs
     - 31
     - ``scan_in`` to the first flop of a chain, with ``-min`` 0 as for the
       window inputs.
   * - ``rst_n``
     - 4
     - To the reset register at the port, with ``-min`` 0.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cause and remedy
   * - scan chain, inside one unit
     - 646
     - The top's registers sit behind the clock gates of the writer, of
       each ring slot, of the window register, of each distribution and
       capture register and of the selector, and the chains are ordered by
       place after global placement, not by branch. Q to SI holds no logic,
       so the skew between branches is buffered. Stitching by clock
       arrival after the tree would remove most of them.
   * - scan chain, from one unit to another
     - 454
     - As above across units: among the selector's input registers and
       into the selector, writer to reader, and from one mouth's capture or
       distribution registers into the next mouth's.
   * - into the cube banks
     - 250
     - The writer's address and data into the banks, with the banks'
       typical view and doubled derate, as in the partition.
   * - ``west_data``, ``west_first`` and ``west_valid`` to the skid buffer
     - 194
     - The west inputs have ``-min`` 0 against the mean clock arrival
       (156, 4 and 34).
   * - E1 to E2, at the mouths
     - 29 (mouth 2)
     - With each group root delayed to its partition's registers, E2 is
       clocked 25.4, 4.8, -9.6 and -2.2 ps after E1 at mouths 0 to 3, and
       the channel wire from E1 beside the banks covers the difference
       except at mouth 2.
   * - inside the reader
     - 18
     - Window assembly into E1, across the slot and window clock gates.
   * - inside the writer
     - 5
     - Paths between the writer's own clock gates.

No buffer lies on a path into a partition's window pins (E2 to E3), since
the partition repairs those paths inside itself. Two in three of the top's
buffers sit on scan paths, which the chain order decides.
