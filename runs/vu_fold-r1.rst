vu_fold-r1: first synthesis and placement
=========================================

The first full-size synthesis of ``vu_fold`` (TAPS = 2) gave 67,168 cells,
more than twice the planned 30,000. The complex multipliers of the FFT were
11,334 and 12,500 cells, the resampler 18,175 and the scorer 7,849. Global
placement at 55 % utilisation ended at a WNS of -99.0 ps (TNS -16,224 ps).

.. code-block:: none

   Startpoint: u_resampler/phase_e6[2]$_DFF_P_
   Endpoint: u_resampler/rotate_parts_e7[0][79]$_DFF_P_
     56.57   56.57 v u_resampler/phase_e6[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     38.91  214.82 ^ u_resampler/u_rot_rom/_385_/Y (OA21x2_ASAP7_75t_R)
     ...
     45.56  883.82 v u_resampler/_32167_/Y (OA21x2_ASAP7_75t_R)

The worst paths read a table (the rotation, or the resampler's
coefficients) and formed the 8 x 8 partial products from it in the same
cycle. The scorer's long carry chains came next. The partition's units were
pipelined further (``30d683b``): the scorer settles its accumulator's
carries over five cycles, and the FFT's complex multipliers use three real
products instead of four, which kept their integers and cut their size.

The run was made in a scratch folder of the flow's development, so its
hold and congestion were not read.
