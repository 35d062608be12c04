vu_fold-r2: rotation table in the partial-product cycle
=======================================================

After the scorer and multiplier changes, placement at SS ended at a WNS of
-60.7 ps and a TNS of -4,254 ps over 171 endpoints.

.. code-block:: none

   block                     worst_ps endpoints  worst path
   u_resampler                  -60.7       143  u_resampler/phase_e7[4]$_DFF_P_/QN -> u_resampler/rotate_parts_e8[254]$_DFF_P_/D
   u_fft.u_twiddle4             -16.9        28  u_fft.u_twiddle4/w_cos[10]$_DFF_P_/QN -> u_fft.u_twiddle4/sum_cos_high[1][12]$_DFF_P_/D

The rotation table still shared a cycle with the first partial products of
the rotation: about 280 ps from the phase register through the table and
its buffers before the 8 x 8 product began. The table is now read from the
phase one stage earlier and registered beside the rounded tap sum
(``b4b83ca``), which changes no latency. The bench passed unchanged.
