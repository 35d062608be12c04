vu_fold-r5: rebuild at eight threads, threshold-voltage ECO, sign-off
===================================================================

A make call with four threads in place of eight changed the stamps' key,
so placement, the clock tree and routing of ``vu_fold-r4`` were built again.
That run was stopped, and the stages were built once more with eight
threads (``make vu_fold-route``, commit ``a8978da``). The placed and routed
design came out the same as ``vu_fold-r4``: every sign-off figure below
equals that run's to the last digit, although the databases differ in their
bytes, so that routing ran again. The thread count of each level is now
pinned in the Makefile.

ECO
---

``make vu_fold-eco`` (commit ``5441eee``) moves the data-path cells of
every path with less than 3 ps of setup slack to their SLVT twins, which
have the same footprint and pins, and writes the GDS again from the DEF.
A first version also took the clock buffers on those paths, which would
have moved the stated latency; clock-net drivers and clock gates are now
left out::

    eco: u_resampler/_22381_ AO222x2_ASAP7_75t_R -> AO222x2_ASAP7_75t_SL
    eco: u_resampler/_22380_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
    eco: u_resampler/_22379_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_SL
    eco: u_resampler/_22216_ AO21x2_ASAP7_75t_R -> AO21x2_ASAP7_75t_SL
    eco: worst setup 0.4 ps, worst hold 0.7 ps

Sign-off
--------

``signoff run signoff/vu_fold.toml --record`` on the ECO database:
``SIGNOFF FAIL``, 26 checks passed, ir failed. The row of figures is in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vu_fold-r4``
     - ``vu_fold-r5``
   * - setup slack, func SS
     - -6.2 ps
     - +0.35 ps
   * - hold slack, func FF
     - +0.7 ps
     - +0.7 ps
   * - static drop, VDD / VSS
     - 2.89 % / 3.34 %
     - 2.89 % / 3.34 %
   * - clock skew / slew
     - 46.7 ps / 20.3 ps
     - 46.7 ps / 20.3 ps
   * - mean clock arrival SS / TT / FF
     - 275.6 / 201.2 / 159.4 ps
     - 275.6 / 201.2 / 159.4 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0

The mean clock arrival of sign-off carries the port's BUFx4 at the clock
pin. With an ideal edge and the flow's extracted parasitics it is 250.4 /
186.6 / 150.0 ps at SS / TT / FF, against the stated 275 / 205 / 164 ps,
so the routed partition comes 24.6 ps under the statement at SS (over the
20 ps allowed) and within it at TT (18.4 ps) and FF (14.0 ps). The
statement was made from placement parasitics with the clock wires at M5's
resistance. It is listed as a miss.

The drop is unchanged, as expected, and stays open (``vu_fold-r4``).
