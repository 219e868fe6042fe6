Morwong-TNL interface
=====================

Morwong-TNL sits between command fetch and rasterizer setup. Command fetch
sends packets on a 64-bit AXI4-Stream, rasterizer setup receives two beats
per vertex on a second one, and software reaches the registers over APB.
Packet and register formats are given in the specification, sections
"Command packets", "Vertex packets" and "Registers". This document gives
every port and what happens where two requests meet.

Ports
-----

============================ ====== ===== ======= =========================================
Port                         Dir    Width Clock   Description
============================ ====== ===== ======= =========================================
``clk``                      in     1     n/a     Core clock, 12.0 ns
``rst_n``                    in     1     async   Core reset, active low
``s_axis_tvalid``            in     1     clk     Command beat valid
``s_axis_tready``            out    1     clk     Command beat accepted
``s_axis_tdata``             in     64    clk     Command beat
``s_axis_tlast``             in     1     clk     Last beat of a packet
``m_axis_tvalid``            out    1     clk     Vertex beat valid
``m_axis_tready``            in     1     clk     Vertex beat accepted
``m_axis_tdata``             out    64    clk     Vertex beat
``m_axis_tlast``             out    1     clk     Beat 1 of a draw's last vertex
``pclk``                     in     1     n/a     APB clock, 20.0 ns, asynchronous to ``clk``
``presetn``                  in     1     async   APB reset, active low
``psel``                     in     1     pclk    APB select
``penable``                  in     1     pclk    APB enable
``pwrite``                   in     1     pclk    APB write
``paddr``                    in     12    pclk    APB byte address
``pwdata``                   in     32    pclk    APB write data
``prdata``                   out    32    pclk    APB read data
``pready``                   out    1     pclk    APB ready
``pslverr``                  out    1     pclk    APB error
``scan_en``                  in     1     test    Scan shift enable
``test_mode``                in     1     test    Test mode; resets bypass their synchronizers
``scan_in``                  in     8     test    Scan chain inputs
``scan_out``                 out    8     test    Scan chain outputs
============================ ====== ===== ======= =========================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which valid and
ready are high, and the sender holds data and ``tlast`` while valid is high
and ready is low. ``s_axis_tready`` does not depend combinationally on
``s_axis_tvalid``.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

* While ``rst_n`` is asserted and until the base clear has finished (64
  cycles after the reset is released), ``s_axis_tready`` is low.
* While ``rst_n`` is asserted, ``m_axis_tvalid`` is low.
* While ``presetn`` is asserted, the APB port does not answer.
* While the core is in reset, a STATUS read or a UCODE_HI write ends at once
  with ``pslverr``. CTRL, UCODE_ADDR, UCODE_LO and CONFIG answer as usual.

Requests that meet
------------------

State writes, merges and reads
  State packets write only the open version's delta slot, which no vertex
  reads until a DRAW seals it. A merge copies a sealed version's rows into
  the base with the same values that its delta slot holds, so a vertex of
  that version reads the same word before, during and after the merge. A
  merge writes the base only in cycles that parser writes and per-draw
  constant reads leave free, so a state packet is never held up by a merge.
  The sequencer does not issue a row read of the address that port 0 writes
  in the same cycle and reads it in the next cycle instead.

Microcode writes and instruction fetch
  A microcode write is performed only while RUN is 0 and the sequencer is
  idle, so it never meets a fetch. Otherwise it ends with ``pslverr`` and
  changes nothing.

Clearing RUN during a vertex
  RUN gates only the start of a vertex. A vertex already started runs to
  its end. Vertices that have not started wait in the input buffer until
  RUN is set again.

APB against either reset
  A reset of either domain alone resets both ends of both handshakes. A
  UCODE_HI write in progress when ``rst_n`` is asserted ends with
  ``pslverr``, or, when ``rst_n`` is asserted in the last three ``pclk``
  cycles of the access, may end normally with the instruction written. A
  STATUS read then ends with ``pslverr`` or with the snapshot taken before
  the reset. An access in progress when ``presetn`` is asserted is abandoned
  by the APB master with the reset, and a microcode write that the core had
  not yet taken is dropped. The first access after ``presetn`` ends is
  served normally. STATUS reads and UCODE_HI writes end with ``pslverr`` for
  up to five pclk cycles after ``rst_n`` rises, and are served normally
  after that.

Status snapshot against sticky events
  A sticky event in the same cycle as the snapshot edge is kept for the next
  read unless the snapshot captured it. Each event is therefore seen by
  exactly one STATUS read.

Stream backpressure against full buffers
  The input buffer holds 512 words (128 position-only vertices or 64 with
  normals). When it is full, or when all seven delta slots are live and a
  state packet would open another version, ``s_axis_tready`` is low until
  room is made. The output buffer holds 512 words. When ``m_axis_tready`` is
  low, vertices collect there and then stall the engine. Under sustained
  load at LANES 4 the output buffer fills and drains at the same rate, so
  a stall of ``n`` cycles, for ``n`` of 3 or more, adds up to ``n + 1``
  cycles to the latency of every later vertex until the command stream
  pauses. Stalls of 1 or 2 cycles are absorbed by the holding register.

Empty draws
  A DRAW header with ``s_axis_tlast`` set seals the open version, sends
  nothing and does not hold up the stream, however many follow one
  another.

Revisions
---------

Two revisions of the block exist. They have the same ports, outline, pins
and timing views, and differ only in the metal layers from mcon to met4.

======== ===================================================================
Revision What changes
======== ===================================================================
0 (base) STATUS bit 3 reads 0. Every light adds its specular term, whatever
         its diffuse dot product.
1        STATUS bit 3 is COLOR_SATURATION. A light whose diffuse dot product
         is negative or zero adds no specular term.
======== ===================================================================

COLOR_SATURATION is set in the core clock domain when a vertex leaves the
output unit with any color channel, alpha included, strictly above 1.0
before the conversion to RGBA8. A channel of exactly 1.0 does not set it.
It is sticky, follows the same rule as PARITY_ERROR (cleared at the
snapshot edge only where the snapshot captured it set, so a vertex in the
snapshot cycle is seen by exactly one read), and is cleared by ``rst_n``
but not by ``presetn``.

Software tells the revisions apart by their behaviour, because CONFIG and
every other register read the same in both. After ``rst_n``, read STATUS
once to clear any stale flag, send one draw whose draw color has a channel
above 1.0 (for example red 2.0 with no lights), then read STATUS until IDLE
is set. Bit 3 is set in one of these reads in revision 1 and in none of them
in revision 0.

