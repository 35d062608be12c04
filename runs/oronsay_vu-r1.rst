oronsay_vu-r1: first top placement
==================================

The top was synthesized against the partition views written from the placed
``vu_fold`` (one session per corner, from an SDC without a driving cell) and
placed through global placement, with no overflow.

.. code-block:: none

   mode   setup WNS   setup TNS   hold WNS
   func   -44.8 ps    -83.0 ps    +22.7 ps
   shift  +640.4 ps   0           +22.7 ps

   Startpoint: u_reset/u_core_sync/stage2$_DFF_PN0_
   Endpoint: west_ready (output port clocked by clk)
     63.6   63.6 ^ u_reset/u_core_sync/stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     40.4  163.3 v u_reset/_4_/Y (AND2x2_ASAP7_75t_SL)
    161.6  452.5 v u_skid/_552_/Y (AND2x2_ASAP7_75t_R)
                 -44.8 slack (VIOLATED)

Only ``west_ready`` and ``east_valid`` failed. Both were gated by one port
enable formed in the reset controller, whose wire crossed the 532 um strip
to the ports at both ends. Each port now copies the enable into a register
of its own beside the port (``0f7f131``), so the ports close at the first
edge after ``rst_n`` falls.

The outline came out at 531.8 x 223.6 um (2.38 : 1), because the partitions
are 118.4 x 153.4 um rather than the planned 82 x 107 um and the strip was
sized by its routing alone. The requirement asks for about 1.6 : 1, so the
strip now grows until the outline reaches that aspect ratio.

The drop estimate of the top's grid before placement, with the feed points
of the bump map (34.6 um a rail, 25.9 um over the banks), was 1.56 % on VDD
and 1.29 % on VSS against the top's share of 2.0 %. It rests on OpenROAD's
analysis with each partition's current placed on its M7 straps, and on the
planned power densities, so it is an estimate.
