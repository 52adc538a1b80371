===============================
Tulameen-LSS interface
===============================

1. Ports
========

Tulameen-LSS has one target stream in, two result streams out, a register
interface, and scan. Every port is registered directly behind its pin. A ready
or valid input passes through at most the handshake logic of its port register
on the way in. The ports are listed below.

=================  ===  =======  ==========  ========================================
Port               Dir  Width    Clock       Function
=================  ===  =======  ==========  ========================================
``clk``            in   1                    core clock, 941 ps
``axil_clk``       in   1                    register clock, 1882 ps, ``clk`` / 2
``rst_n``          in   1        async       core reset, active low
``axil_rst_n``     in   1        async       register reset, active low
``target_tdata``   in   128      clk         eight pixels of one row
``target_tvalid``  in   1        clk
``target_tready``  out  1        clk
``target_tuser``   in   9        clk         bit 0 first beat, bits 8:1 tile number
``target_tlast``   in   1        clk         last beat of a tile
``phase_tdata``    out  64       clk         four phases of one row
``phase_tvalid``   out  1        clk
``phase_tready``   in   1        clk
``phase_tlast``    out  1        clk         last beat of a phase tile
``phase_tuser``    out  9        clk         bit 0 first beat, bits 8:1 tile number
``amp_tdata``      out  64       clk         four amplitudes of one row
``amp_tvalid``     out  1        clk
``amp_tready``     in   1        clk
``amp_tlast``      out  1        clk         last beat of an amplitude tile
``amp_tuser``      out  9        clk         bit 0 first beat, bits 8:1 tile number
``axil_aw*``       in   8+1      axil_clk    write address, ``axil_awaddr[7:0]``
``axil_awready``   out  1        axil_clk
``axil_w*``        in   32+4+1   axil_clk    ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``
``axil_wready``    out  1        axil_clk
``axil_bresp``     out  2        axil_clk
``axil_bvalid``    out  1        axil_clk
``axil_bready``    in   1        axil_clk
``axil_ar*``       in   8+1      axil_clk    read address, ``axil_araddr[7:0]``
``axil_arready``   out  1        axil_clk
``axil_rdata``     out  32       axil_clk
``axil_rresp``     out  2        axil_clk
``axil_rvalid``    out  1        axil_clk
``axil_rready``    in   1        axil_clk
``irq``            out  1        axil_clk    interrupt, active high, level
``scan_en``        in   1        both        scan shift enable
``scan_in``        in   16       both        scan chain inputs
``scan_out``       out  16       both        scan chain outputs
=================  ===  =======  ==========  ========================================

Both streams and AXI4-Lite follow the AMBA rules for valid and ready. The
block never waits for ready before it asserts valid, and holds data and
control stable while valid is high and ready is low.

2. Target stream
================

A target tile is 512 beats in raster order. Beat b carries pixels
(b / 8, 8 (b mod 8) + i) for i from 0 to 7, pixel i in bits 16 i + 15 to
16 i. The first beat has ``target_tuser[0]`` set and the tile number in
``target_tuser[8:1]``. ``target_tuser`` is ignored on every other beat but
bit 0, which must be clear. The last beat has ``target_tlast`` set.

``target_tready`` is high while the loader can take a tile, which is from the
third ``clk`` cycle after the previous tile's last amplitude beat is accepted
until the tile is complete, and low while the core is in reset. The loader then takes one beat a cycle.

The loader frames tiles as follows:

* A beat with ``target_tuser[0]`` set always starts a new tile as its beat 0.
* A tile is complete when beat 511 arrives with ``target_tlast`` set.
* A tile is malformed when ``target_tlast`` is set on an earlier beat, when
  beat 511 arrives without ``target_tlast``, or when a new first beat arrives
  before beat 511. A malformed tile is discarded, ``FRAME_ERR`` is set and
  ``FRAME_ERRORS`` is incremented. A new first beat that cuts a tile short
  still starts its own tile.
* Outside a tile (after a core reset or a malformed tile) the loader accepts
  and discards every beat until one arrives with ``target_tuser[0]`` set.

3. Result streams
=================

The phase stream sends one tile of 256 beats for each complete target tile.
Beat b holds the phases of vertices (b / 8, 4 (b mod 8) + i) for i from 0 to
3, phase i in bits 16 i + 15 to 16 i. The amplitude stream sends 1024 beats.
Beat b holds the amplitudes of pixels (b / 16, 4 (b mod 16) + i), each in
bits 16 i + 11 to 16 i with bits 16 i + 15 to 16 i + 12 zero.

On both streams ``tuser[0]`` is set on the first beat of a tile,
``tuser[8:1]`` carries the tile number of the target tile on every beat, and
``tlast`` is set on the last beat. A receiver pairs phase and amplitude tiles
by their tile number. After a core reset an output tile can end early without
``tlast``. The next tile then starts with ``tuser[0]`` set, so a receiver can
drop the fragment.

The phase tile is sent while the forward model and the divider run. A phase
stream held off by ``phase_tready`` delays the integration of the next tile,
never corrupts it. The amplitude stream is the output of the divider, so
``amp_tready`` held low stalls the divider.

4. Registers
============

The registers are 32 bits wide at byte addresses that are multiples of four
(address bits 1:0 are ignored). Reserved bits read as zero and ignore writes.
Writes honour ``axil_wstrb``. The registers are listed below.

=======  ================  ======  ===========  ======================================
Offset   Name              Access  Reset        Contents
=======  ================  ======  ===========  ======================================
0x00     ``ID``            RO      0x4C535331   block identifier
0x04     ``STATUS``        W1C     0            bit 0 ``TILE_DONE``, bit 1 ``FRAME_ERR``
                           RO                   bit 8 ``BUSY``
0x08     ``IRQ_ENABLE``    RW      0            bits 1:0, one per status bit 1:0
0x0C     ``RELAX_GAIN``    RW      0x40         bits 7:0, Q8
0x10     ``PHASE_GAIN``    RW      0x0800       bits 15:0, phase units per pixel
0x14     ``BLUR_C0``       RW      0x600        bits 11:0, Q12
0x18     ``BLUR_C1``       RW      0x400        bits 11:0, Q12
0x1C     ``BLUR_C2``       RW      0x100        bits 11:0, Q12
0x20     ``TILE_COUNT``    RO      0            tiles finished, wrapping
0x24     ``FRAME_ERRORS``  RO      0            bits 15:0, malformed tiles, saturating
0x28     ``RELAX_CYCLES``  RO      0            bits 15:0, last relaxation
0x2C     ``ITER_CYCLES``   RO      0            bits 9:0, longest iteration of the last relaxation
=======  ================  ======  ===========  ======================================

``TILE_DONE`` is set when the last amplitude beat of a tile is accepted, and
``TILE_COUNT`` counts the same event. ``FRAME_ERR`` is set when a malformed
tile is discarded. Writing 1 to a status bit clears it. ``BUSY`` is high from
the first beat of a tile until its last amplitude beat is accepted or the
tile is discarded.
``RELAX_CYCLES`` and ``ITER_CYCLES`` are updated at the end of every
relaxation and are defined in the plan (Tulameen-LSS light-steering phase
solver, section 5.7). The status bits and counters belong to the core domain
and are read over timed paths.

An access to an offset above 0x2C gets the response SLVERR, and a read of one
returns zero. Every other access gets OKAY, and a write to a read-only
register is ignored.

``irq`` is high while any status bit whose ``IRQ_ENABLE`` bit is set is high.
It is driven from a register, so it follows the status by one or two
``axil_clk`` cycles.

4.1 Transfers
-------------

The write address and write data channels are independent and can arrive in
either order or together. The block accepts one write at a time. Once it has
taken the address and the data it updates the register and then raises
``axil_bvalid``. It accepts the next write address and data only after the
response has been taken. Reads are handled alike on their own channels, with
``axil_rvalid`` raised after the data has been read. The ready outputs are
driven from registers.

4.2 Ordering
------------

Requests can meet on one register or resource as follows.

* A read and a write accepted in the same cycle are independent. A read of the
  register being written returns either the old or the new value, and the
  order is free.
* A status event in the same core cycle as the clear of that bit leaves the
  bit set, so no event is lost.
* A write completes when its register is updated, after its address and data
  have been taken and before ``axil_bvalid`` rises.
* The configuration registers are captured when the first beat of a tile is
  accepted. A write completes either before the capture and reaches that
  tile, or after it and reaches the next one. A write that completes in the
  same core cycle as the capture may do either.
* The status clear is sent to the core as a toggle. Two clears cannot meet,
  because the next write is accepted only after the response of the previous
  one.

5. Interrupt
============

``irq`` is a level interrupt. The handler reads ``STATUS``, writes the bits
it has handled back to clear them, and ``irq`` falls within two ``axil_clk``
cycles of ``axil_bvalid`` rising.

6. Resets
=========

Both reset inputs are asynchronous and active low. Each is synchronized in
its own domain by two flip-flops, for assertion and release alike, so a
domain enters reset at the second or third rising edge of its clock after its
reset input falls and leaves reset at the second or third edge after it
rises. Transfers that complete before the domain enters reset are ordinary
transfers. While a domain is in reset every ready and valid output of that
domain is low, so no transfer completes.

The minimum reset length is four cycles of the domain's clock (4 ns for
``rst_n``, 7.6 ns for ``axil_rst_n``). Two cycles pass the synchronizer, one
is the cycle in which every register takes the reset, and one covers the
uncertain first sample of the synchronizer. A shorter pulse may be missed.

The following table gives the effect of each reset.

==================  ==============================================================
Reset               Effect
==================  ==============================================================
``rst_n`` alone     The tile in progress is abandoned. ``target_tready``,
                    ``phase_tvalid`` and ``amp_tvalid`` fall, and an output tile
                    in progress ends without ``tlast``. The status bits and
                    counters clear. The configuration registers keep their
                    values. After release the loader discards beats until one
                    arrives with ``target_tuser[0]`` set.
``axil_rst_n``      ``IRQ_ENABLE`` and the configuration registers return to
alone               their reset values and a transfer in progress is dropped
                    without a response. A ``STATUS`` clear so dropped may or
                    may not take effect. ``irq`` falls. The status bits and
                    counters belong to the core and keep their values. The
                    core finishes the current tile with the configuration it
                    captured at the tile start.
both                Both of the above.
==================  ==============================================================

The status clear crosses from the register file to the core as a toggle.
While either domain is in reset, the core's copy of the toggle follows the
toggle without acting on it. So a reset of one domain alone never raises a
clear, and a clear written while the core is in reset is dropped.

An access in the first cycle after a reset input rises is held off by the
ready outputs until the domain has left reset, and then completes normally.

7. Scan
=======

In ``shift`` mode both clocks run at 200 MHz from the tester and ``scan_en``
is high. Every clock gate is then forced on. The flip-flops form 16 chains
from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most 10%.
A chain that changes from one clock to the other does so through a lockup
latch. The data of a chain is inverted at every scan flip-flop, because the
kit's scan flip-flop has only an inverted output. ``scan_out`` carries no
defined value in ``func`` mode.
