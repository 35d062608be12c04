Oronsay-VU interface
====================

This manual gives what is seen at the ports and in the configuration
registers of ``oronsay_vu`` and of its partition ``vu_fold``, in enough
detail to verify the block from outside. Word formats, arithmetic and the
slot scheme are in the Oronsay-VU specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 833.3 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, asserted low, asynchronous assertion
   * - ``west_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample is offered
   * - ``west_ready``
     - out
     - 1
     - ``clk``
     - west
     - the sample is taken in a cycle where both are 1
   * - ``west_first``
     - in
     - 1
     - ``clk``
     - west
     - marks chirp 0 of bin 0 of a beam, qualified by ``west_valid``
   * - ``west_data``
     - in
     - 32
     - ``clk``
     - west
     - I [31:16], Q [15:0], two's complement
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - east
     - an east word is present, no back-pressure
   * - ``east_data``
     - out
     - 48
     - ``clk``
     - east
     - I [47:29], Q [28:10], fold [9:7], Doppler bin [6:0]
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - configuration clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, asserted low, taken at ``ring_clk`` edges
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - south
     - serial data from the previous ring member
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - south
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - south
     - apply the shifted word
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - south
     - serial data to the next ring member
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - ``clk``, ``ring_clk``
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

Input stream
------------

A sample is taken at a rising edge of ``clk`` where ``west_valid`` and
``west_ready`` are both 1. ``west_valid`` may fall or rise in any cycle,
and ``west_data`` and ``west_first`` are ignored while it is 0. The block
expects the samples of one range bin as 128 consecutive samples in chirp
order, and the range bins of a beam in order. ``west_ready`` may be low
for any number of cycles. It falls at the first edge after ``rst_n``
falls, and it is low while the cube ring has no free slot for the next bin
of an enabled beam. After the reset it rises at edge 6, counting as edge 1
the first edge at which ``rst_n`` is sampled high, so the first sample can
be taken at edge 7. A sample taken at the first edge after ``rst_n`` falls
is lost in the reset.
At full input rate (``west_valid`` always 1) ``west_ready`` stays high once
the first windows are read, because a bin is read every 128 cycles.

The framing outcomes of ``west_first`` are in the specification's Beam
framing section.

Output stream
-------------

Every processed bin produces 128 east words on 128 consecutive cycles with
``east_valid`` at 1, in natural Doppler order (bin field 0 to 127). The
fold field gives the winning hypothesis (-1, 0, +1 or +2). Bins leave in
the order in which they arrived. Bins of disabled beams produce no words.
Between bins ``east_valid`` is 0 for at least one cycle whenever the
reader left a slot empty, and bins read in consecutive slots follow each
other with no gap. ``east_valid`` is 0 while the core reset is in effect.

The latency from E0 of chirp 127 of window r to the first east word of
bin r is fixed by the pipeline and is at most 190 cycles. E0 of chirp c of
slot n is at the rising edge ``6 + 128 n + c``, counting as edge 1 the first
edge at which ``rst_n`` is sampled high.

Configuration ring
------------------

The ring is shifted MSB first. Each ``ring_clk`` edge with ``ring_shift``
at 1 moves the 29-bit word one place towards bit 28, takes ``ring_in`` into
bit 0, and presents bit 28 on ``ring_out``. An edge with ``ring_update`` at
1 and ``ring_shift`` at 0 applies the word. An edge with both at 1 shifts
and does not apply.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Reset value
     - Write
     - Read back
   * - 28
     - ``framing_error``
     - 0
     - 1 clears the sticky framing error if this update reads it back as 1
     - the sticky framing error as synchronised into ``ring_clk``, captured
       at the last update
   * - 27
     - ``enable``
     - 0
     - beams that start while it is 1 are processed
     - as written
   * - 26:16
     - ``beam_length``
     - 1,024
     - bins per beam, values below 8 act as 8, above 1,024 as 1,024
     - as written
   * - 15:0
     - ``walk``
     - 0
     - range walk per chirp per unit fold, in 2^-16 bin
     - as written

The three configuration fields take effect for the next beam that starts,
and never change the beam in progress. The shifted word is read back
unchanged in bits 27:0 after 29 further shifts, so a ring member can be
checked by shifting a word through it.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two updates less than six ``ring_clk`` periods apart
     - The second one waits in the pending register and is applied after
       the first completes. A third one before that replaces the pending
       one, so only the last is applied. A waiting update clears nothing.
       An error that it reads back stays set, unless the first update
       clears it, and is read back again by the next update.
   * - An update while ``rst_n`` is asserted
     - The request stays high and the core applies the update when the
       reset ends, without its clear bit.
   * - ``ring_rst_n`` after an update's request was raised
     - The core still applies the update, unless the core reset is in
       effect too when the ring reset clears the request, which drops the
       update. The shadow register keeps its value.
   * - ``ring_rst_n`` falling just before an update's ``ring_clk`` edge
     - An update at the first or second ``ring_clk`` edge after the fall
       is taken whole and is applied as in the row above, its clear bit
       too. Its read-back is lost when the shift register enters reset, so
       an error that it clears is not reported. Updates at later edges are
       ignored while the ring's registers are in reset (specification,
       section Resets).
   * - ``rst_n`` after the core applied an update but before the ring side
       saw the acknowledge
     - The core applies the same update again when the reset ends,
       without its clear bit, because the reset has cleared the error
       that the update read back.
   * - An update and the first sample of a beam
     - With no transfer under way the update reaches the core registers at
       the third or fourth ``clk`` edge after its ``ring_clk`` edge, and a
       beam whose first sample is taken at that edge or later takes it. An
       earlier beam may take either configuration. Apply updates at least
       12 ``ring_clk`` periods before the beam whose configuration they
       set, which leaves room for an update that waits behind another.
   * - A framing error and an update's capture of bit 28
     - The update reads back the error as it stood about two ``ring_clk``
       periods earlier. An error that is set after that, while the
       read-back shows 0, is not cleared by the update's clear bit. It
       stays set and is read back by the next update.
   * - The clear of an update and a framing error in the same ``clk``
       cycle
     - The error stays set and is read back by the next update.
   * - A further framing error while the error is set, between an
       update's capture of bit 28 and its clear
     - The further error adds nothing to the set error. An update that
       read back 1 clears the error, and the next update reads back 0.
       This is a limit of the single sticky bit.
   * - A cube bank write and a window read at one address
     - Always in different halves. The read returns the half's contents
       from before the write.
   * - A delay-line memory of the FFT
     - The read address is the entry after the written one, so they never
       meet.
   * - The spectrum buffer's readout and the writing of the bin after next
     - The readout starts D cycles after the bin's last write with D below
       24, so every word is read before it is overwritten.

Partition ports
---------------

``vu_fold`` registers every input at its pins and drives every output from
a register. Budgets are in the specification's Partition timing section.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top's reset pipeline, registered once
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - scan, eight chains
   * - ``win_valid``
     - in
     - 1
     - west
     - the slot carries a window
   * - ``win_chirp``
     - in
     - 7
     - west
     - chirp 0 to 127, 0 from the reset until chirp 0 of the first slot,
       then one more every cycle, in empty slots too
   * - ``win_walk``
     - in
     - 16
     - west
     - walk rate of the window's beam
   * - ``win_data``
     - in
     - 256
     - west
     - lane p in bits [32p+31:32p], bin r-3+p
   * - ``cfg_fold``
     - in
     - 3
     - west
     - fold of this partition, static
   * - ``out_score_valid``
     - out
     - 1
     - east
     - one cycle per bin, 4 cycles before the bin's first spectrum word
   * - ``out_score``
     - out
     - 32
     - east
     - exponent [31:25], mantissa [24:0]
   * - ``out_spec_valid``
     - out
     - 1
     - east
     - 128 consecutive cycles per bin
   * - ``out_spec``
     - out
     - 38
     - east
     - I [37:19], Q [18:0], natural Doppler order
