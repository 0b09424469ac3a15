Corinna-ZC interface
====================

Corinna-ZC is one slice of the render backend's depth-stencil cache. It takes
2x2 quads of 4x multisampled fragments from the rasterizer, runs the depth and
stencil tests against eight cached 8x8-pixel tiles, returns the passed coverage
to blending, and moves tiles to and from the L2 fabric over an AXI4 master.
This note gives what is seen at the ports, in the packets and in L2, in enough
detail to build a checking model from it.

Ports
-----

Every port is sampled or driven on the rising edge of its clock.

==========================  ===  =====  ==========  ===============================================
port                        dir  width  clock       function
==========================  ===  =====  ==========  ===============================================
``core_clk``                in   1      \-          core clock, 1.0 GHz
``core_rst_n``              in   1      async       core domain reset, active low
``fabric_clk``              in   1      \-          AXI clock, 800 MHz, asynchronous to ``core_clk``
``fabric_rst_n``            in   1      async       fabric domain reset, active low
``rast_valid``              in   1      core_clk    a packet is offered on ``rast_data``
``rast_data``               in   440    core_clk    quad or configuration packet
``rast_ready``              out  1      core_clk    the packet is taken when valid and ready are high
``blend_valid``             out  1      core_clk    a result is offered on ``blend_data``
``blend_data``              out  32     core_clk    result word
``blend_ready``             in   1      core_clk    blending takes the result
``axi_aw*``                 out  70     fabric_clk  write address channel (id 4, addr 40, len 8, size 3, burst 2, lock 1, cache 4, prot 3, qos 4, valid)
``axi_awready``             in   1      fabric_clk
``axi_w*``                  out  290    fabric_clk  write data channel (data 256, strb 32, last, valid)
``axi_wready``              in   1      fabric_clk
``axi_bid``, ``axi_bresp``  in   6      fabric_clk  write response
``axi_bvalid``              in   1      fabric_clk
``axi_bready``              out  1      fabric_clk
``axi_ar*``                 out  70     fabric_clk  read address channel, fields as on AW
``axi_arready``             in   1      fabric_clk
``axi_r*``                  in   264    fabric_clk  read data channel (id 4, data 256, resp 2, last, valid)
``axi_rready``              out  1      fabric_clk
``scan_en``                 in   1      \-          scan shift enable, 0 in functional mode
``scan_in``                 in   16     \-          scan chain inputs
``scan_out``                out  16     \-          scan chain outputs
==========================  ===  =====  ==========  ===============================================

Both links follow the usual valid/ready rule. A valid output does not wait for
ready, and its data is held while valid is high and ready is low. The block
expects the same of the rasterizer and of L2.

Rasterizer packets
------------------

``rast_data[0]`` gives the packet kind: 0 for a quad, 1 for configuration.

Quad packet
~~~~~~~~~~~

=============  ============  ==================================================
bits           field         meaning
=============  ============  ==================================================
[0]            kind          0
[4:1]          quad          quad within the tile, ``{qy[1:0], qx[1:0]}``
[28:5]         tile          tile address
[36:29]        stencil_ref   stencil reference value
[52:37]        coverage      bit ``4p+s`` is sample ``s`` of pixel ``p``
[436:53]       depth         sample ``4p+s`` at ``[53+24(4p+s) +: 24]``
[439:437]      reserved      written as zero, ignored
=============  ============  ==================================================

A tile is 8x8 pixels, held as a 4x4 array of quads. Pixel ``p`` of a quad is
``{y, x}``: 0 top left, 1 top right, 2 bottom left, 3 bottom right. Depths
are 24-bit unsigned values, and the four samples of a pixel are numbered 0 to 3.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

``rast_data[4:1]`` selects the register or command. Payload bits not listed are
ignored. A packet with another selector is taken and has no effect.

========  =================  ==========  ============================================
select    name               bits        field
========  =================  ==========  ============================================
0         ``DEPTH_STATE``    [7:5]       depth function
\                            [8]         depth write enable
1         ``STENCIL_STATE``  [7:5]       stencil function
\                            [15:8]      read mask
\                            [23:16]     write mask
\                            [26:24]     stencil-fail operation
\                            [29:27]     depth-fail operation
\                            [32:30]     depth-pass operation
2         ``CLEAR_VALUE``    [28:5]      clear depth
\                            [36:29]     clear stencil
3         ``SURFACE_BASE``   [34:5]      surface base address bits [39:10]
4         ``CLEAR``          [28:5]      tile address to clear
5         ``FLUSH``          \-          write back and invalidate every tile
========  =================  ==========  ============================================

The four settings are held in registers that a core reset sets as follows
and a fabric reset leaves alone.

=================  ==============================  =============
register           field                           core reset
=================  ==============================  =============
``DEPTH_STATE``    depth function                  ALWAYS
\                  depth write enable              1
``STENCIL_STATE``  stencil function                ALWAYS
\                  read mask, write mask           0xFF
\                  three stencil operations        KEEP
``CLEAR_VALUE``    clear depth                     0xFFFFFF
\                  clear stencil                   0
``SURFACE_BASE``   surface base bits [39:10]       0
=================  ==============================  =============

============  ==========  ===========================
code          function    passes when
============  ==========  ===========================
0             NEVER       never
1             LESS        incoming < stored
2             EQUAL       incoming = stored
3             LEQUAL      incoming <= stored
4             GREATER     incoming > stored
5             NOTEQUAL    incoming != stored
6             GEQUAL      incoming >= stored
7             ALWAYS      always
============  ==========  ===========================

For depth, incoming is the sample depth and stored the depth held for that
sample. For stencil, incoming is ``stencil_ref & read_mask`` and stored is
``stencil & read_mask``.

============  ===============  ==========================================
code          operation        new stencil value
============  ===============  ==========================================
0             KEEP             stencil
1             ZERO             0
2             REPLACE          stencil_ref
3             INCR             stencil + 1, held at 255
4             DECR             stencil - 1, held at 0
5             INVERT           ~stencil
6             INCR_WRAP        stencil + 1, modulo 256
7             DECR_WRAP        stencil - 1, modulo 256
============  ===============  ==========================================

The written value is ``(stencil & ~write_mask) | (new & write_mask)``.

Configuration applies in stream order: every quad accepted before a
configuration packet is tested with the old values and every quad after it
with the new ones.

Per-pixel update
----------------

For each pixel of a quad:

- A pixel with no covered sample keeps its record unchanged.
- The stencil test is evaluated once for the pixel. A sample passes when it is
  covered, the stencil test passes and its depth test passes.
- When the stencil test fails the stencil-fail operation is applied. Otherwise
  the depth-pass operation is applied when any covered sample passes the depth
  test, else the depth-fail operation.
- With depth write enabled, each passing sample takes its incoming depth.
- The record of every covered pixel is then rewritten in the canonical form
  below, from its four sample depths.

The result's coverage bit ``4p+s`` is 1 exactly for the passing samples.

Pixel record
------------

Each pixel holds up to four unique depths. A pixel with at most two is
compressed and lives in one 64-bit record word. A pixel with three or four is
expanded and also uses a 64-bit overflow word in its tile's overflow block.

=========  =============  =====================================================
bits       record word    overflow word
=========  =============  =====================================================
[23:0]     ``depth_a``    ``depth_c``
[47:24]    ``depth_b``    ``depth_d``
[55:48]    ``stencil``    ``index_hi[3:0]`` in [51:48], bits [55:52] zero
[59:56]    ``index_lo``   zero
[60]       ``expanded``   zero
[63:61]    zero           zero
=========  =============  =====================================================

Sample ``s`` takes depth a, b, c or d as ``{index_hi[s], index_lo[s]}`` gives
0, 1, 2 or 3. In a compressed record ``index_hi`` counts as zero.

Canonical form: sample 0 takes index 0 (``depth_a``). Each later sample, in
sample order, takes the index of the first earlier sample with an equal depth,
else the next unused index. An unused ``depth_b`` equals ``depth_a``, and an
unused ``depth_d`` equals ``depth_c``. ``expanded`` is 1 when three or four
indices are used. The overflow word of a compressed pixel is not written, and
its content in the macro and in L2 is undefined.

Tiles in L2
-----------

Tile ``t`` occupies 1 KB at ``{base[39:10] + t, 10'b0}`` (30-bit sum, so the
address wraps). Bytes 0 to 511 hold the records, one 32-byte beat a quad:
quad ``q``'s four records are in beat ``q``, pixel ``p`` in bits
``[64p +: 64]``. Bytes 512 to 1023 hold the overflow words in the same order
(beat ``16+q``). Byte 0 of a beat is bits [7:0] of ``axi_wdata`` and
``axi_rdata``. The block expects L2 to hold records in canonical form; the
outcome for other contents is undefined.

AXI4 master
-----------

=====================  ===========================================================
field                  value
=====================  ===========================================================
``axi_arid``           ``{part, slot[2:0]}``, part 0 for records, 1 for overflow words
``axi_awid``           ``{1'b0, slot[2:0]}``
``axi_ax len``         15 for a fill part, 15 or 31 for a write-back
``axi_ax size``        5 (32 bytes)
``axi_ax burst``       INCR (01)
``axi_ax lock``        0
``axi_ax cache``       0011
``axi_ax prot``        000
``axi_ax qos``         0000
``axi_wstrb``          all ones, except orphaned beats after a core reset (all zero)
=====================  ===========================================================

A fill reads the 16 record beats as one burst. When any of them has
``expanded`` set it reads the 16 overflow beats as a second burst. A
write-back writes 16 beats, or all 32 when the tile holds an overflow block.
``axi_rresp`` and ``axi_bresp`` are not examined, so an error response counts as
a completion. Read data may return in any order across IDs, interleaved by
beat. The block issues no read of a tile while a write-back to that tile's
address has not had its B response.

Results
-------

=========  ===============  ================================================
bits       field            meaning
=========  ===============  ================================================
[15:0]     coverage         passed samples, bit ``4p+s``
[19:16]    quad             quad index of the packet
[30:20]    tile             tile address bits [10:0]
[31]       marker           1 on the result that answers a flush, other fields zero
=========  ===============  ================================================

Results leave in the order of the packets that cause them: one for each quad
and one for each ``FLUSH``. Other configuration packets give no result.

Timing at the ports
-------------------

No input reaches an output through logic alone, except that every ready and
valid output also falls with its own domain's reset port (see Resets).

==========================  =========================================================================
item                        rule
==========================  =========================================================================
hit latency                 A quad taken at edge E0 that hits, with nothing ahead of it and
                            ``blend_ready`` high, has its result offered from edge E5, 5 cycles
                            later. The limit is 8.
hit throughput              One quad per ``core_clk`` cycle, 1,000 quads in 1,000 cycles of all-hit
                            traffic with ``blend_ready`` high, for every ``BUFFER_BEATS``.
``rast_ready``              From a flop, ANDed with ``core_rst_n``. It falls only when the block
                            cannot take the next packet, which any stall can cause (a miss, a block
                            wait, a full result FIFO, a clear, flush or surface change, fill or
                            write-back bubbles).
configuration packets       Taken one per cycle like quads. Only ``FLUSH`` gives a result.
``blend_valid``             From a flop, ANDed with ``core_rst_n``. A result stays on ``blend_data``
                            until it is taken. A pause of ``blend_ready`` of any length loses
                            nothing, and full rate returns as soon as it rises.
AXI valid outputs           From flops, ANDed with ``fabric_rst_n``, and held with their payload until
                            taken.
``axi_rready``              Low only while the fill buffer is full, in fabric reset, and after either
                            reset is released until the edge that Reopening the crossings gives.
``axi_bready``              High outside fabric reset, from the edge after either reset's release
                            that Reopening the crossings gives.
bursts in flight            At most one read burst per ARID and one write burst per AWID, and up to
                            ``max(1, BUFFER_BEATS/2)`` fills and as many write-backs at once.
write data                  The W beats of each burst are sent in AW order and never interleaved.
==========================  =========================================================================

Where requests meet
-------------------

Packets take effect in the order in which the link delivers them. The table
gives the outcome wherever two requests meet on one pixel, tile, slot or
block. Where it says the order is free, the testbench must accept every
order.

========================================  ====================================================================
case                                      outcome
========================================  ====================================================================
same pixel, quads 1 to 4 apart            Each quad is tested against the record left by the quad before it
                                          in the stream, with no stall and no change in latency.
fill and write-back of one tile           A tile is never read from L2 while a write-back of it has not had
                                          its B response, and the fill returns what that write-back wrote.
fill behind a pending write-back          The AR of the fill is sent only after the B response of the
                                          write-back has been taken.
write-back of a tile                      Sent only for a tile written since its fill, by a quad with a
                                          covered sample or by ``CLEAR``. A clean tile is dropped without
                                          one. It has 32 beats when the tile holds an overflow block, which
                                          it does while it has an expanded pixel and may still do for a short
                                          time after. Overflow words of compressed pixels are undefined in L2.
order of write-backs and fills            Free across tiles and IDs. A write-back starts only for a miss or
                                          clear that needs a slot, one for each such packet, a quad or fill
                                          that needs a block, a flush or a surface change. Hits alone never
                                          start one.
``CLEAR`` with quads of its tile          Quads before it see the old records and quads after it the cleared
                                          ones. L2 is not read for the cleared tile, which reaches L2 at its
                                          next write-back.
``FLUSH``                                 Its marker result follows every earlier result. When the marker is
                                          offered, every tile written by earlier packets is in L2 and its B
                                          response has arrived. No AXI request for a later packet comes
                                          before the marker.
``SURFACE_BASE``                          Every tile of the old surface is written back first, without a
                                          marker. Misses of later quads use the new base.
configuration between quads               Quads before the packet use the old values and quads after it the
                                          new ones.
block exhaustion                          Quads that can expand a pixel wait, and results and L2 content are
                                          unchanged. The least recently used block owner is written back, or
                                          dropped when clean. Quads that cannot expand a pixel (depth writes
                                          off, or every covered pixel covered on all samples with one depth)
                                          go on at full rate.
results                                   In packet order, one per quad and one per ``FLUSH``.
========================================  ====================================================================

Resets
------

Each reset port is asserted and released asynchronously, and the block
synchronizes it into both domains. Both clocks must run while either reset
is asserted. A reset of one domain must be held for at least four cycles of
each clock (5 ns), and the power-up reset of both for at least 10 ns. While a domain is in reset its ports take no transfer.

Core reset alone
~~~~~~~~~~~~~~~~

=====================  ==================================================================================
where                  outcome
=====================  ==================================================================================
ready and valid        ``rast_ready`` and ``blend_valid`` fall as soon as ``core_rst_n`` falls.
                       ``rast_ready`` rises again within four ``core_clk`` edges after ``core_rst_n``
                       rises, and a packet offered from the first cycle after release is taken once it
                       does.
packets and results    Every packet taken and every result not yet taken is lost.
registers              Back to their reset values.
cache                  Every slot is INVALID and every block free. Dirty tiles are not written back, so
                       L2 keeps the tile it held before.
AXI                    No new AR or AW until the core is out of reset and every transaction begun before
                       the reset is complete. An AR or AW whose command crossed before the reset
                       reached the fabric domain can still appear in the two or three fabric cycles
                       before it does, and it counts as begun before the reset. A write burst in flight
                       is finished with ``axi_wstrb`` at zero for the beats loaded after the reset
                       reaches the fabric domain. Beats loaded in those two or three cycles carry real
                       data and all strobes. R beats and B responses of earlier transactions are taken
                       and dropped.
L2                     A tile whose write-back was in flight is undefined (the beats that reached L2
                       before the reset, and the old content elsewhere). Every other tile is as last
                       written back.
=====================  ==================================================================================

Fabric reset alone
~~~~~~~~~~~~~~~~~~

=====================  ==================================================================================
where                  outcome
=====================  ==================================================================================
AXI outputs            Every valid and ready output falls as soon as ``fabric_rst_n`` falls.
                       Transactions in flight are abandoned, and L2 must be reset with ``fabric_rst_n``
                       to drop them too.
core side              Tag state and slots are kept. Hits go on and give results, while quads that
                       miss and surface changes wait. A flush waits while a tile is dirty or a fill or
                       write-back is in flight. One with nothing dirty and nothing in flight gives its
                       marker at once, and every guarantee of the marker holds. A clear needs no AXI
                       transfer, so it goes ahead when it finds a slot that needs no write-back.
replay                 Once both domains are out of reset, every fill burst without its last beat is
                       sent again from its first beat with its own ARID and address (a fill whose
                       record burst had finished sends only its overflow burst), and every write-back
                       without a B response is sent again in full, re-read from the macros. A last beat
                       and a B response count once they have crossed into the core, so a burst that
                       ended at the port in the few cycles before the reset is also sent again. A tile
                       can so be written twice with the same data.
L2                     After the replay, every tile holds what the block last wrote to it.
=====================  ==================================================================================

Both resets together start the block from empty, as at power-up.

Reopening the crossings
~~~~~~~~~~~~~~~~~~~~~~~

Either reset closes both ends of each of the four crossing FIFOs (commands,
write-back beats, fill beats and B completions). Each end reopens on its own
clock once it has seen the release through a two-flop synchronizer and the
other end's handshake state through a second one. The table gives the latest
edge after a reset of one domain at 1.0 GHz and 800 MHz, with edge 1 the
first rising edge of each clock after the release. The 5 ns row holds for any
reset held from 5 to 8 ns and, counted from the last release, after resets of
both domains that overlap or follow each other.

==================  ===========================  ==========================  =======================
reset held          every end open by            ``axi_rready`` and          AR of a waiting fill
                                                 ``axi_bready`` high by
==================  ===========================  ==========================  =======================
8 ns or more        core edge 7, fabric edge 6   fabric edge 7               fabric edge 10
5 ns                core edge 10, fabric edge 9  fabric edge 10              fabric edge 13
==================  ===========================  ==========================  =======================

After a reset of 8 ns or more the two ends have cleared each other before the
release. Each end then sees the release at its second edge, leaves the cleared
state at the third, and holds its ready state for two edges and until it has
seen the other end ready. The other end is ready by its own third edge, that
state takes two edges of this end's clock to cross, and the end opens at the
next, so every end is open within 6.75 ns of the release. A shorter reset can
be released while the ends are still clearing each other, which lasts until up
to 8 ns after the assertion, and they then open up to three edges later. The
figures for 5 ns are the latest seen in simulation with the assertion swept in
50 ps steps across the alignments of the two clocks.

``axi_rready`` and ``axi_bready`` come from flops behind the fabric ends of the
fill and B completion FIFOs, so they rise one edge after those ends open.
During a core reset both stay high, because the engine takes and drops R beats
and B responses, and they may fall for a few edges after its release. A fill
that waits in the core domain through a fabric reset is written into the
command FIFO at the core edge after its end opens, its pointer crosses in two
fabric edges and the engine loads AR at the third.

A synchronizer that resolves a change one edge late delays the end behind it
by one more edge. Two synchronizers lie on each end's path.
