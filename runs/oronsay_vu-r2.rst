oronsay_vu-r2: top at 1.6 : 1
=============================

The strip was made tall enough for a 1.6 : 1 outline: 531.8 x 335.9 um
(1.58 : 1). In the first attempt (``oronsay_vu-r2a``) the strip kept its
rows over its whole height. Global placement did not converge: after 3,700
iterations the overflow stayed at 0.173 while the density penalty grew past
1e28, so the run was stopped.

.. code-block:: none

   3700 |   0.1732 |  5.282183e+05 |   +0.11% |  1.57e+28 |

The fences at the channel mouths, the skid buffer and the selector hold
small dense groups, and the placer spread the remaining cells over a strip
three times taller than the logic needs. The rows below a band of 64 um
under the partitions are now removed, as the rows of the channels are, and
the banks, ports and fences are centred in that band. The placeable area is
then what ``oronsay_vu-r1`` had.

.. code-block:: none

   [WARNING GPL-0999] Revert to iter: 1024 overflow: 0.118 HPWL: 270946233
   mode func, slow corner: setup WNS -12.3 ps, TNS -57.7 ps, hold WNS 31.8 ps
   mode shift, slow corner: setup WNS 652.2 ps, TNS 0.0 ps, hold WNS 39.1 ps

Placement ended at an overflow of 0.118, short of the 0.1 target, after the
placer reverted to its best iteration. The worst path runs from the skid
buffer at the west ports to the cube writer at the strip's centre and back
(``head_first`` to ``head_valid``, 115 ps and 97 ps of wire), -12.3 ps,
inside the bound of about -42 ps. The port paths of ``oronsay_vu-r1`` are
gone. Keeping the writer's acceptance decision beside the skid buffer would
remove the round trip.

The drop estimate with the bump map of the new outline is 1.47 % on VDD
and 1.81 % on VSS, within the top's 2.0 %. It rests on the same model as in
``oronsay_vu-r1`` and is an estimate.

.. image:: images/oronsay_vu_place_r2.png

Not run: clock tree, routing, and a trial global route of the top, so the
overflow column stays empty.
