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

========================  ====  =====  ==========  ===============================================
port                      dir   width  clock       function
========================  ====  =====  ==========  ===============================================
``core_clk``              in    1      \-          core clock, 1.0 GHz
``core_rst_n``            in    1      async       core domain reset, active low
``fabric_clk``            in    1      \-          AXI clock, 800 MHz, asynchronous to ``core_clk``
``fabric_rst_n``          in    1      async       fabric domain reset, active low
``rast_valid``            in    1      core_clk    a packet is offered on ``rast_data``
``rast_data``             in    440    core_clk    quad or configuration packet
``rast_ready``            out   1      core_clk    the packet is taken when valid and ready are high
``blend_valid``           out   1      core_clk    a result is offered on ``blend_data``
``blend_data``            out   32     core_clk    result word
``blend_ready``           in    1      core_clk    blending takes the result
``axi_aw*``               out   71     fabric_clk  write address channel (id 4, addr 40, len 8, size 3, burst 2, lock 1, cache 4, prot 3, qos 4, valid)
``axi_awready``           in    1      fabric_clk
``axi_w*``                out   290    fabric_clk  write data channel (data 256, strb 32, last, valid)
``axi_wready``            in    1      fabric_clk
``axi_bid``, ``axi_bresp``  in  6      fabric_clk  write response
``axi_bvalid``            in    1      fabric_clk
``axi_bready``            out   1      fabric_clk
``axi_ar*``               out   71     fabric_clk  read address channel, fields as on AW
``axi_arready``           in    1      fabric_clk
``axi_r*``                in    264    fabric_clk  read data channel (id 4, data 256, resp 2, last, valid)
``axi_rready``            out   1      fabric_clk
``scan_en``               in    1      \-          scan shift enable, 0 in functional mode
``scan_in``               in    16     \-          scan chain inputs
``scan_out``              out   16     \-          scan chain outputs
========================  ====  =====  ==========  ===============================================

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

========  ================  ==========  ============================================
select    name              bits        field
========  ================  ==========  ============================================
0         ``DEPTH_STATE``   [7:5]       depth function
\                           [8]         depth write enable
1         ``STENCIL_STATE`` [7:5]       stencil function
\                           [15:8]      read mask
\                           [23:16]     write mask
\                           [26:24]     stencil-fail operation
\                           [29:27]     depth-fail operation
\                           [32:30]     depth-pass operation
2         ``CLEAR_VALUE``   [28:5]      clear depth
\                           [36:29]     clear stencil
3         ``SURFACE_BASE``  [34:5]      surface base address bits [39:10]
4         ``CLEAR``         [28:5]      tile address to clear
5         ``FLUSH``         \-          write back and invalidate every tile
========  ================  ==========  ============================================

Values after a core reset: depth function ALWAYS, depth write enable 1,
stencil function ALWAYS, both masks 0xFF, all three operations KEEP, clear
depth 0xFFFFFF, clear stencil 0, surface base 0.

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
``axi_wstrb``          all ones, except beats sent during a core reset (all zero)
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
