==========================================
Tulameen-LSS light-steering phase solver
==========================================

1. Overview
===========

Tulameen-LSS computes the drive of the two modulators of one colour channel of
an HDR dual-modulation projector. For each 64 x 64-pixel tile of target light
it warps a 32 x 32-vertex mesh so that the area of every warped cell follows
the light of that cell, integrates the mesh displacement into a wrapped phase
pattern for the phase modulator, simulates the blurred field that the phase
modulator produces, and sends min(1, target/field) to the amplitude modulator.

The block is one flat hard macro, ``tulameen_lss``, on ASAP7. It runs at
1.0625 GHz (``clk``, 941 ps) with a register interface on ``axil_clk``
(531.25 MHz, divided by two from ``clk`` in the chip). The chip places three
copies, one per primary colour.

The following table lists the main figures.

============================  ==========================================
Item                          Value
============================  ==========================================
Tile                          64 x 64 pixels, 16-bit unsigned
Mesh                          32 x 32 vertices, dx and dy each
Relaxation lanes              ``LANES`` = 2 (legal values 2 and 4)
Iterations per tile           16
Cycles per iteration          at most 1024 / LANES + 48 (560 at 2 lanes)
Target stream                 AXI4-Stream, 128 bit, 512 beats a tile
Phase stream                  AXI4-Stream, 64 bit, 256 beats a tile
Amplitude stream              AXI4-Stream, 64 bit, 1024 beats a tile
Registers                     AXI4-Lite, 32 bit, 8-bit address
Memories                      eight single-port SRAM macros (ten at 4 lanes)
============================  ==========================================

Ports, framing, registers and reset behaviour are specified in the interface
datasheet (Tulameen-LSS interface, all sections). This document specifies the
arithmetic, the tile schedule, the floorplan and the clocking.

2. Number formats
=================

All arithmetic is in two's complement or unsigned integers. A real value is
held with a fixed number of fraction bits, written Qn for n fraction bits.

======================  ========  ========  ===============================
Quantity                Width     Format    Range
======================  ========  ========  ===============================
Pixel, flux, field      16        unsigned  0 to 65535
Displacement dx, dy     16        Q10       -32 to +32 pixels, saturating
Cell area               22        Q8        -8192 to +8192 square pixels
Cell error              16        Q8        -128 to +128 square pixels
Target share            21        Q8        0 to 4096 square pixels
Phase                   16        unsigned  one turn full scale, wrapping
Amplitude               12        unsigned  4095 is full transmission
======================  ========  ========  ===============================

Rounding. Every product and every quotient that drops bits is rounded to
nearest, ties to even. For a non-negative or signed integer x and a shift
s >= 1, rne(x / 2^s) is floor(x / 2^s) plus one when the dropped bits exceed
half of 2^s, or equal half of 2^s with the kept value odd. Rounding of signed
values follows the same rule on the two's complement value (so -1.5 rounds to
-2 and -2.5 rounds to -2). A right shift written ``>>>`` is arithmetic and
rounds towards minus infinity. It is used only in the lane loop (section 5.4).

Saturation. sat_s(x, n) limits x to the n-bit signed range and sat_u(x, n) to
the n-bit unsigned range.

3. Data layout
==============

Pixel (y, x) covers the unit square from x to x + 1 and from y to y + 1, with
y the row from the top and x the column from the left. Cell (r, c), for r and
c from 0 to 31, covers pixels 2r and 2r + 1 of rows and 2c and 2c + 1 of
columns. Vertex (r, c) is the top-left corner of cell (r, c). Its undisplaced
position is (2c, 2r) pixels and its displaced position is

    X(r, c) = 2048 c + dx(r, c),   Y(r, c) = 2048 r + dy(r, c)

in Q10 pixels. The vertices of row 32 and of column 32 lie on the fixed bottom
and right edges. They are not stored and their displacement is zero.

The memories hold the following words.

==================  ============  ==========================================
Memory              Address       Word contents (lowest bits first)
==================  ============  ==========================================
Target, even rows   8 (y/2) + j   pixels (y, 8j) to (y, 8j+7), y even
Target, odd rows    8 (y/2) + j   pixels (y, 8j) to (y, 8j+7), y odd
Cell flux           8 r + j       flux of cells (r, 4j) to (r, 4j+3)
Mesh bank k         see below     vertices (r, 2w) and (r, 2w+1)
Phase tile          8 r + j       phases of vertices (r, 4j) to (r, 4j+3)
Field, even rows    8 (y/2) + j   field pixels (y, 8j) to (y, 8j+7), y even
Field, odd rows     8 (y/2) + j   field pixels (y, 8j) to (y, 8j+7), y odd
==================  ============  ==========================================

A mesh word holds two vertices as dx(r, 2w), dy(r, 2w), dx(r, 2w+1),
dy(r, 2w+1) in bits 15:0, 31:16, 47:32 and 63:48. Lane k owns rows
R k to R k + R - 1, with R = 32 / LANES rows per lane, and keeps row
R k + i, word w at address 16 i + w of its bank.

4. Loader and cell flux
=======================

Beat b of a tile (b from 0 to 511) carries pixels (y, 8j + i) for i from 0 to
7 in bits 16i + 15 to 16i, with y = b / 8 and j = b mod 8. The loader writes
the beat to the target memory of the parity of y.

The loader keeps the even row in a line buffer. On each beat of an odd row it
forms the flux of the four cells under the beat,

    f(r, c) = rne((p(2r, 2c) + p(2r, 2c+1) + p(2r+1, 2c) + p(2r+1, 2c+1)) / 4)

for c from 4j to 4j + 3 and r = (y - 1) / 2, and writes one flux word. The sum
of the four pixels needs 18 bits and the mean fits 16 bits. The loader also
accumulates the tile flux sum S of the 1024 cells, which needs 26 bits.

While a tile loads, the loader writes zero to every word of the mesh banks, so
every tile starts from an undisplaced mesh.

5. Relaxation
=============

5.1 Target share
----------------

After the load the sequencer computes the reciprocal of S. For S > 0, let
n = floor(log2 S), from 0 to 25, and

    m = rne(2^(n + 17) / S)

which lies from 2^16 to 2^17 and needs 18 bits. The target share of cell
(r, c), in Q8 square pixels, is

    T(r, c) = sat_u(rne(f(r, c) m / 2^(n - 3)), 21)     for n >= 3
    T(r, c) = sat_u(f(r, c) m 2^(3 - n), 21)             for n < 3

so the target shares of a tile add up to about 4096 square pixels, the area
of the tile. T never exceeds 2^20 + 8, so the saturation does not act. For
S = 0 (a black tile) every target share is 1024, the area of an undisplaced
cell, so the mesh stays at rest.

5.2 Cell error
--------------

With a = vertex (r, c), b = vertex (r, c+1), d = vertex (r+1, c) and
e = vertex (r+1, c+1), the diagonals of cell (r, c) in Q10 pixels are

    d1x = 2048 + dx(e) - dx(a)      d1y = 2048 + dy(e) - dy(a)
    d2x = -2048 + dx(d) - dx(b)     d2y = 2048 + dy(d) - dy(b)

Each needs 18 bits. The warped area in Q8 square pixels and the cell error
are

    A(r, c) = rne((d1x d2y - d1y d2x) / 2^13)
    E(r, c) = sat_s(T(r, c) - A(r, c), 16)

The cross product needs 36 bits, A needs 22 bits and is not saturated, and
T - A needs 23 bits before its saturation. An undisplaced cell has A = 1024.
A cell with A <= 0 is folded. The relaxation is not relied on to unfold it,
and section 5.3 gives the gains at which no cell folds.

5.3 Vertex update
-----------------

The vertex update moves each vertex away from the cells that need more area.
For vertex (r, c) the forces, in Q8 square pixels, are

    Fx = E(r-1, c-1) + E(r, c-1) - E(r-1, c) - E(r, c)
    Fy = E(r-1, c-1) + E(r-1, c) - E(r, c-1) - E(r, c)

where a cell outside the tile (row or column -1) has zero error. Each force
needs 18 bits. With the relaxation gain G (register ``RELAX_GAIN``, 8 bits,
Q8) the partial sum of dx is

    Px = rne((64 (R + B + U) + sat_s(G Fx, 16)) / 256)

with R = dx(r, c+1), B = dx(r+1, c) and U = dx(r-1, c), and Py is formed
alike from dy and Fy. A neighbour outside the tile (row or column -1, row or
column 32) has zero displacement. The product G F needs 26 bits before its
saturation, the numerator needs 24 bits and P needs 16.

The saturation limits the force term of one update to 128 in Q10, an eighth
of a pixel. A cell error can reach 32 times the area of an undisplaced cell,
and without the limit one update at the edge of a highlight would move a
vertex by more than two cell widths and fold the mesh.

The gains at which the relaxation stays unfolded and reduces the area error
rest on runs of the reference model, not on a proof. Tiles of eight classes,
120 of each, were relaxed for 16 iterations: Gaussian blobs, sparse pixels,
single pixels, checkerboards, noise, straight edges, stripes and single
highlights, each with a random position, size and level. A run counts as
folded if after any iteration a cell has A <= 0, or a vertex has
X(r, c+1) <= X(r, c) or Y(r+1, c) <= Y(r, c). The area error is the sum of
abs(T - A) over the tile, before the first iteration and after the last.
In 53 of the tiles every target share is 1024, so the error starts at zero
and the mesh stays at rest. The following table gives the results.

======  =====  ====  ======  ==========  ==========  ==========
Gain    Lanes  Runs  Folded  Smallest A  Error fell  Error grew
======  =====  ====  ======  ==========  ==========  ==========
0x08    2      960   0       544         906         0
0x10    2      960   0       489         906         0
0x20    2      960   0       395         907         0
0x40    2      960   0       381         907         0
0x40    4      960   0       377         907         0
0x48    2      960   0       378         907         0
0x60    2      960   0       367         892         15
0x80    2      960   0       359         871         36
0xC0    2      960   0       341         862         45
0xFF    2      960   0       334         859         48
0xFF    4      960   0       348         859         48
======  =====  ====  ======  ==========  ==========  ==========

No run folded at any gain, and the smallest area seen was 334 in Q8, a third
of an undisplaced cell. At gains from 0x20 to 0x48, which include the reset
value 0x40, the area error fell in every run in which it started above zero,
though not in every iteration. At 0x08 and 0x10 one edge tile with a
starting error of 29 stayed at rest. From 0x60 up the error grew in 15 to 48
runs, most of them straight edges, and those tiles started with a median
error of a tenth or less of that of all tiles. Gains between 0x48 and 0x60
were not run.

5.4 Lane loop
-------------

The new displacement is

    new(r, c) = clamp(P(r, c) + (new(r, c-1) >>> 2), lo, hi)

with new(r, -1) = 0, for dx and dy alike. The bounds keep each vertex inside
the tile and within the 16-bit range, and hold the top row and left column on
their edges.

==========  ======================  ==========================================
Dimension   Index                   Bounds
==========  ======================  ==========================================
dx          c = 0                   lo = hi = 0
dx          c >= 1                  lo = max(-32768, -2048 c),
                                    hi = min(32767, 2048 (32 - c))
dy          r = 0                   lo = hi = 0
dy          r >= 1                  lo = max(-32768, -2048 r),
                                    hi = min(32767, 2048 (32 - r))
==========  ======================  ==========================================

The loop register, its adder and its clamp form a one-cycle loop, because
vertex c + 1 uses the new value of vertex c in the next cycle. The sum needs
17 bits. No timing exception covers the loop.

In the runs of section 5.3 no vertex ended nearer than 689 (0.67 pixels)
to a bound other than those of row 0 and column 0, and no test case reaches
such a bound either.

5.5 Update order
----------------

Each of the 16 iterations is one pass of every lane over its R rows, from top
to bottom, each row from left to right. The lanes run in lockstep: pass p of
every lane happens at the same time, and lane k updates row R k + p in it.
Within a pass, each vertex uses the values that the memories and buffers hold
when it is updated, so the order of the whole iteration is equal to a serial
Gauss-Seidel sweep over the rows in the order

    for p in 0 .. R-1:  for k in 0 .. LANES-1:  row R k + p, columns 0 .. 31

on one mesh array that is updated in place. In that order each read sees:

* L, the left neighbour, after its update in this pass;
* R, the right neighbour, before its update in this iteration;
* U, the row above, after its update in this iteration for p > 0, and for the
  first row of lane k > 0 the last row of lane k - 1 as the previous iteration
  left it;
* B, the row below, before its update in this iteration, except that the last
  row of lane k < LANES - 1 sees the first row of lane k + 1 after its update
  in this iteration.

The cell errors E(r, c) of row r are computed in the pass over row r, before
vertex (r, c) is updated, from the values above. Each is used in that pass and
kept for the pass over row r + 1. The first row of lane k > 0 uses the errors
of row R k - 1 that lane k - 1 computed in its last pass of the previous
iteration. For the first iteration there is no previous one, so a prologue
computes the errors of the undisplaced cells of the last row of every lane but
the last, E = sat_s(T - 1024, 16), and the first row of lane k > 0 uses those.
The first row of lane 0 sees row -1, which is outside the tile.

The reference model runs exactly this order and is bit-exact for both legal
values of ``LANES``.

5.6 Lane data flow
------------------

Each lane holds three row buffers in flip-flops: the current row before its
update, the row above after its update (which is also the row being written
back) and the cell errors of the row above. During a pass the bank port
alternates between reading a word of the next row and writing a word of the
row above, so it is busy in every cycle. The first pass of an iteration writes
the last row of the previous iteration, and the first write slot of the first
iteration is suppressed. After the last iteration a drain writes the last row.

The lanes exchange rows over neighbour links. Lane k reads the last row and
its cell errors from the buffers of lane k - 1 during its first pass, and the
first row of lane k + 1 from that lane's bank read data during its last pass,
when lane k + 1 reads its first row ahead for the next iteration.

The flux memory is read round robin by the lanes, one lane a cycle, slot k in
cycles where the relaxation cycle count modulo LANES is k. Each lane fetches
the flux of the next four cells of its row one group ahead in its own slot
into a 64-bit holding register. The prologue reads the flux of the last row of
every lane but the last (24 words at 4 lanes) before the first pass.

5.7 Iteration length
--------------------

An iteration has 32 R update cycles. The first iteration also holds the
prologue and the pipeline fill, and the last the drain. The length of
iteration i is counted from the end of iteration i - 1 (for i = 0, the first
cycle of relaxation) to the cycle of the last loop update of iteration i (for
the last iteration, to the last bank write). Each must be at most
1024 / LANES + 48 cycles. The sequencer keeps the longest in ``ITER_CYCLES``
and the whole relaxation in ``RELAX_CYCLES``.

6. Phase integration
====================

With the phase gain PG (register ``PHASE_GAIN``, 16 bits, in phase units per
pixel, 65536 phase units to the turn) the phase step of a displacement d is

    q(d) = rne(d PG / 2^10) mod 2^16

The phase of vertex (r, c) is the column-0 sum down the rows followed by the
row sum along the row, both modulo 2^16:

    col(r)       = q(dy(0, 0)) + q(dy(1, 0)) + ... + q(dy(r, 0))
    phase(r, c)  = col(r) + q(dx(r, 1)) + q(dx(r, 2)) + ... + q(dx(r, c))

The integrator reads the final mesh one word a cycle in raster order, writes
the phase memory, and then streams it as 256 beats, beat b holding word b.

7. Forward model
================

7.1 Splat
---------

Each cell deposits its light, four times its flux, at its warped centre. The
centre of cell (r, c) in Q12 pixels, less half a pixel, is

    u = X(r, c) + X(r, c+1) + X(r+1, c) + X(r+1, c+1) - 2048
    v = Y(r, c) + Y(r, c+1) + Y(r+1, c) + Y(r+1, c+1) - 2048

The footprint starts at column x0 = floor(u / 4096) and row
y0 = floor(v / 4096), both from -1 to 63, with fractions
fx = (u mod 4096) / 16 and fy = (v mod 4096) / 16 (floor, 8 bits). The
weights, in Q16, are

    w(0, 0) = (256 - fy) (256 - fx)      w(0, 1) = (256 - fy) fx
    w(1, 0) = fy (256 - fx)              w(1, 1) = fy fx

and the contribution of the cell to field pixel (y0 + i, x0 + j) is

    s(i, j) = rne(f(r, c) w(i, j) / 2^14)

so the four contributions add up to about 4 f(r, c), the light of the cell.
u and v need 19 bits, a weight 17 bits and a contribution 18 bits.
Each field pixel inside the tile becomes min(65535, field + s). A contribution
to a pixel outside the tile is dropped. Because every contribution is
non-negative, the result does not depend on the order of the cells. The field
is cleared to zero before the splat.

An undisplaced cell has fx = fy = 128 and gives each of its own four pixels
exactly f(r, c), so a uniform undisplaced tile gives a field equal to its
target.

7.2 Blur
--------

The blur is a symmetric separable 5-tap filter with the coefficients K0, K1
and K2 (registers ``BLUR_C0`` to ``BLUR_C2``, 12 bits, Q12). The horizontal
pass forms

    h(y, x) = sat_u(rne((K0 F(y, x) + K1 (F(y, x-1) + F(y, x+1))
                         + K2 (F(y, x-2) + F(y, x+2))) / 4096), 16)

and the vertical pass forms the final field from h alike along y. A pixel
index outside 0 to 63 is replaced by the nearest edge pixel. The defaults
(1536, 1024 and 256) are the binomial filter and have unit gain. The sum
before rounding needs 31 bits.

8. Division
===========

For target pixel t and field pixel g the amplitude is

    a = 4095                     for t >= g (this includes g = 0)
    a = rne(4095 t / g)          otherwise

Beat b of the amplitude stream (b from 0 to 1023) holds the amplitudes of
pixels (y, 4j) to (y, 4j + 3), with y = b / 16 and j = b mod 16, each
zero-extended to 16 bits, lowest column in bits 15:0.

9. Tile schedule
================

A tile passes through the steps below in order. The loader accepts the next
tile from the third ``clk`` cycle after the last amplitude beat of the
previous one is accepted, when the divider has finished with the target
memories.

==========================  =============================  =================
Step                        Unit                           Cycles, 4 lanes
==========================  =============================  =================
Load, 512 beats             ``lss_loader``                 512
Reciprocal of S             ``lss_sequencer``              about 20
Relaxation, 16 iterations   ``lss_lane`` x LANES           at most 4864
Integration                 ``lss_integrator``             about 512
Splat                       ``lss_forward``                about 2300
Blur, two passes            ``lss_forward``                about 2048
Division and amplitudes     ``lss_divider``                about 1024
==========================  =============================  =================

The field memories are cleared during relaxation. The phase stream is sent
from the phase memory while the forward model and the divider run. The
sequencer starts the integration of a tile only after the last beat of the
previous phase tile has been accepted, so a stalled phase stream holds the
finished mesh in the banks and, behind it, the loader. The configuration
registers are captured when the first beat of a tile is accepted, and the tile
uses that copy throughout.

10. Clocks and resets
=====================

``clk`` clocks the whole core. ``axil_clk`` clocks the register file and its
port registers. It is divided by two from ``clk`` in the chip clock
generator, so each of its rising edges coincides with a rising edge of
``clk`` at the block pins, and the two are timed together as synchronous
clocks. No synchronizer stands between them. Control words written over
AXI4-Lite are held in ``axil_clk`` registers and read by the core as ordinary
timed paths. The one request from the register file to the core, the clear of
status bits, is sent as a toggle, so that the core sees it once although it
spans two core cycles.

Each reset input passes through its own two-stage synchronizer
(``lss_reset_sync``). Assertion and release are both synchronized, so every
register of a domain enters and leaves reset at the same clock edge, and no
reset input reaches logic asynchronously. All other registers take the
synchronized reset synchronously, or have no reset where the data is always
written before it is read. A domain is in reset while its synchronized reset
is asserted. The ready and valid outputs of a domain are gated after their
port registers by its synchronized reset, so no transfer completes at the
first clock edge of the reset. Every clock gate is enabled while the core is in
reset, so that the registers behind it take the reset.

Each reset must be held for at least four cycles of its own clock (4 ns for
``rst_n``, 7.6 ns for ``axil_rst_n``). Two cycles pass the synchronizer, one
is the edge at which every register of the domain takes the reset, and one
covers the uncertain first sample of the synchronizer. Every pipeline of the
core is either reset in that edge or, where it holds only data, flushed
before use, so no longer reset is needed to clear it.

Each unit of the core has its own clock gate (``lss_clock_gate``, an ICG
cell), one per lane and one for each of the loader, integrator, forward model
and divider. The sequencer enables a gate in the same cycle as it starts the
unit and keeps it enabled until the unit reports done. The port registers,
the sequencer, the register file and the synchronizers are on ungated clocks.
The SRAM macros are clocked by the ungated ``clk`` and use their chip enable.
In ``shift`` mode ``scan_en`` forces every clock gate on through its test
enable.

11. Unit interfaces
===================

11.1 Conventions
----------------

Every core unit has ``clk`` (ungated, for port registers), ``gclk`` (its
gated clock, for everything else) and ``rst`` (the synchronized core reset,
active high). Units without port registers have only ``gclk`` and ``rst``.
A ``*_start`` or ``*_done`` signal is a one-cycle pulse from a register. An
SRAM port has ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``, and read data
is valid in the cycle after a read (``ce`` high, ``we`` low). Read data is
undefined in any other cycle.

The mesh read port, used by the integrator and the forward model, carries a
global word address ``16 r + w`` (9 bits) for row r and word w. The top
registers the request, decodes the bank (``r / R``) and the bank address, and
registers the read data, so data returns exactly three cycles after the
request. Requests may be issued in every cycle.

The flux read port of the lanes is shared round robin. Lane k drives
``flux_req`` and ``flux_addr`` only in its own slot, the top ORs the requests
of all lanes, and the read data is broadcast to every lane in the next cycle.

11.2 Sequencer
--------------

The sequencer (``lss_sequencer``) runs the tile schedule of section 9. Its
states are load, reciprocal, relaxation, wait for the phase stream,
integration, splat and blur, and division. It gives the memories to their
owner by state (signals ``own_*``), starts each unit, captures the
configuration and the tile number at the first beat of a tile, keeps the
status bits and counters, and takes the status clear request from the
register file.

=====================================  ====  ========================================
Signal                                 Dir   Meaning
=====================================  ====  ========================================
``ld_enable``                          out   loader may accept a tile (load state)
``ld_tile_start``                      in    first beat of a tile accepted
``ld_tile_tag[7:0]``                   in    its tile number, with ``ld_tile_start``
``ld_tile_done``                       in    a whole tile stored, flux sum valid
``ld_flux_sum[25:0]``                  in    S, valid at ``ld_tile_done``
``ld_frame_err``                       in    a malformed tile was discarded
``relax_start``                        out   start of relaxation
``recip_m[17:0]``, ``recip_n[4:0]``    out   reciprocal of S, held through relaxation
``flux_zero``                          out   S is zero, held through relaxation
``relax_iter_done``                    in    last loop update of iterations 0 to 14 (lane 0)
``relax_done``                         in    last bank write of the relaxation (lane 0)
``integ_start``                        out   start of integration
``integ_done``                         in    phase memory written
``phase_stream_done``                  in    last phase beat accepted
``fwd_clear_start``                    out   start of the field clear (with ``relax_start``)
``fwd_clear_done``                     in    field memories cleared
``fwd_splat_start``                    out   start of splat and blur
``fwd_done``                           in    blur finished
``div_start``                          out   start of division
``div_done``                           in    last amplitude beat accepted
``cfg_relax_gain[7:0]``                out   captured ``RELAX_GAIN``
``cfg_phase_gain[15:0]``               out   captured ``PHASE_GAIN``
``cfg_blur_c0..c2[11:0]``              out   captured ``BLUR_C0`` to ``BLUR_C2``
``tile_tag[7:0]``                      out   captured tile number
``own_load``, ``own_relax``,           out   memory owner by state
``own_integ``, ``own_forward``,
``own_divide``
``cg_en_loader``, ``cg_en_lanes``,     out   clock gate enables
``cg_en_integrator``,
``cg_en_forward``, ``cg_en_divider``
``clr_toggle``, ``clr_mask[1:0]``      in    status clear request (``axil_clk`` domain)
``axil_rst``                           in    synchronized AXI4-Lite reset
``st_*``, ``cnt_*``                    out   status and counters (interface datasheet)
=====================================  ====  ========================================

The loader runs continuously while ``ld_enable`` is high and is started by
no pulse. The integrator streams the phase memory on its own after
``integ_done``, and its clock gate stays enabled until ``phase_stream_done``.
``div_done`` ends the tile, increments ``TILE_COUNT`` and sets ``TILE_DONE``.

11.3 Loader
-----------

``lss_loader`` has the target stream pins, ``ld_enable`` and the loader
signals above, the write ports of both target memories and of the flux
memory, and the mesh clear port ``mesh_clr_we`` and ``mesh_clr_addr`` (7 bits
at 4 lanes, 8 at 2), which the top applies to every bank at once.

11.4 Lanes
----------

``lss_lane`` has parameters ``LANE`` (its index) and ``LANES``. It has
``gclk`` and ``rst``, ``relax_start``, ``recip_m``, ``recip_n``,
``flux_zero`` and ``cfg_relax_gain``, its bank port, ``flux_req``,
``flux_addr[7:0]`` and ``flux_rdata[63:0]``, ``relax_iter_done`` and
``relax_done``, and the neighbour links (``link_*``), which connect lane k to
lanes k - 1 and k + 1 and are tied off at the first and last lane. Every lane
counts its own cycles from ``relax_start``, so the lanes stay in lockstep
without a shared counter. ``lss_lane_update`` holds the loop of section 5.4
for dx and dy, with its registers named ``loop_*``.

11.5 Integrator
---------------

``lss_integrator`` has the phase stream pins, ``integ_start``,
``cfg_phase_gain`` and ``tile_tag``, ``integ_done`` and
``phase_stream_done``, the mesh read port and the phase memory port. It keeps
its own copy of the tile number for the stream.

11.6 Forward model
------------------

``lss_forward`` has ``fwd_clear_start``, ``fwd_clear_done``,
``fwd_splat_start``, ``fwd_done``, the blur coefficients, the mesh read port,
a flux read port (``flux_rd_en``, ``flux_rd_addr``, ``flux_rd_data``, one
cycle) and the ports of both field memories.

11.7 Divider
------------

``lss_divider`` has the amplitude stream pins, ``div_start``, ``tile_tag``
and ``div_done``, and read ports on both target and both field memories. It
keeps its own copy of the tile number for the stream.

11.8 Register file
------------------

``lss_axil_regs`` runs on ``axil_clk`` with ``axil_rst``. It has the AXI4-Lite
pins and ``irq``, the configuration registers (``cfg_*`` outputs, before
capture), ``clr_toggle`` and ``clr_mask``, and reads the status and counters
of the sequencer as timed paths.

12. Size and lane count
=======================

The first synthesis of the full RTL was run at both legal lane counts with
the flow's synthesis settings of the time (LVT cells, slow corner). Both
counts exceed the estimate of about 50,000 cells, and ``LANES`` = 2 is nearer
to it, so the block is built with two lanes. The run record
``runs/2026-12-22-synth-lanes.rst`` holds the details.

============================  ============  ============
Figure                        LANES = 4     LANES = 2
============================  ============  ============
Cells                         133,882       96,712
Flip-flops                    23,205        15,337
Area with macros (um2)        26,292        21,130
============================  ============  ============

A lane holds about 4,000 flip-flops, most of them in its three row buffers.
The forward model (about 33,000 cells) and the divider (about 15,000) are the
largest units after the lanes, because both process four pixels a cycle.
Synthesis now maps for delay (``ABC_AREA``), which gives 124,191 cells at two
lanes.

13. Floorplan
=============

The core is sized from the synthesised netlist by ``flow/floorplan.py``. The
cell area is counted with every flip-flop as its scan twin, the taps are
added (1.2% of the core), and the macros are added. The core is the total at
54% utilisation, 1.3 times as wide as it is tall. For the build of section
12 the figures are as follows.

==============================  ======================
Item                            Value
==============================  ======================
Cells, as scan netlist          16,282 um2
Macros (eight)                  8,427 um2
Core                            245.2 x 188.5 um
First placement                 53.9%
South band                      85.1 um (84 um macros and halo)
Densest lane strip, placed      54.2%
Register strip                  2.16 um under the north pins
Macro halo                      2.16 um (eight sites)
Channel between facing macros   12 um
Columns at the west and east    14 um
==============================  ======================

The south band holds, from west to east, the loader with the flux memory, the
forward model, the two field memories facing each other across a channel, the
two target memories likewise, and at the east end the divider beside the
amplitude pins with the phase memory and the integrator above it beside the
phase pins. The north band holds the lane strips from the west edge, in lane
order, each with its mesh bank at the south end and the bank's pins facing
the lane logic. Each lane is held in its strip by a placement region through
global placement. At two lanes the strips fill half of the north band, and
the forward model and the divider spread into the rest of it, so the band
densities stay near the strip density.

The routed utilisation must reach 56%. The clock tree, timing repair and hold
repair at the SRAM inputs and scan paths add cells after placement. At 50%
first placement the flow reached about 52% after the tree, so the first
placement target is 54%, which gave 56.2% after the tree and 56.4% after
routing (run record ``runs/2026-12-23-clock-tree.rst``). The lane strips
stay near 61% after the tree, below the 70% at which the design review
found the strips too crowded for the loop (finding DR-3).

Release 1.1 keeps this floorplan with a first placement target of 63%,
since global routing of the 56.5% trial used a quarter of the routing
resource with no overflow. The core is 225.72 x 173.34 um and the die
227.88 x 175.50 um (39,993 um2) for the netlist with the saturated force
term of section 5.3, whose scan netlist has 15,884.5 um2 of cells.

14. Power grid
==============

The grid uses M1 and M2 rails under the cell rows, M5 and M6 straps at 5.4 um
over the cells and across the macros' M4 supply pins, M7 straps at 10.8 um,
and M8 and M9 meshes at 21.6 um with the block supply pins on M9. The strap
pitch is derived from the static IR limit of 3% a rail (21 mV at 0.7 V), of
which the block keeps 1% for itself because the chip grid above M9 adds to
it. The densest load is a 256x128 macro (6 mW over 16.72 x 84 um, about
6 uA/um2). A strip of width b fed from straps at pitch p, carrying current
density J, drops J b r p^2 / 8 between feeds, where r is the strap
resistance per micron.

==============  ========  ===========  ========  ==============
Level           b (um)    r (ohm/um)   p (um)    Drop at 6 uA/um2
==============  ========  ===========  ========  ==============
M1 and M2       0.54      15.2         5.4       0.18 mV
M5, 0.12 um     5.4       3.80         5.4       0.45 mV
M6, 0.288 um    5.4       1.32         10.8      0.62 mV
M7, 0.544 um    10.8      0.74         21.6      2.78 mV
M8, 1.6 um      21.6      0.21         21.6      1.58 mV
==============  ========  ===========  ========  ==============

The sum is 5.6 mV (0.8%), which leaves room for the vias within the block's
share. These figures rest on the macro powers of the specification, which
come from the SRAM abstracts, so they are estimates.

Release 1.1 narrows M7 to 0.288 um at 10.8 um, puts M8 and M9 at 10.8 um,
and adds a pair of M5 straps at every rail end that no regular strap
reaches, since the unfed rail ends beside the macro halos set the ``VSS``
drop of release 1.0 (grid study record). The same sum is then 2.9 mV
(0.4%), as ``flow/pdn.tcl`` gives level by level.

15. Clock trees
===============

Both clocks are built by the tree builder from BUFx12 LVT buffers, routed on
M4 to M7, with the wires estimated as M5 while the tree is built. The
register tree of ``clk`` has one ungated branch (``clk_regs``, which holds
the port registers and the synchronisers) and one branch behind each clock
gate of section 10. The tree builder balances all of them to one insertion
delay.

The tree builder would put the SRAMs on a tree of their own, clocked well
before the registers that feed them, which costs hold buffers at every SRAM
input. Their clock pins are taken off the clock net before the tree is built
(``flow/pre_cts.tcl``). After the tree (``flow/post_cts.tcl``) each SRAM
gets a buffer of the tree's cell beside its pin, fed from the net above the
ungated leaf nearest the pin, because an SRAM clock pin loads 25 fF and
slows the edges of registers on a shared leaf. The buffer then moves up the
tree, a level at a time, while the SRAM is clocked later than the mean of
the registers that launch its inputs, since the macros hold their inputs
for a flat 50 ps.

The tree builder puts the ungated registers on a net of their own
(``clk_regs``) behind a chain of delay buffers that it sizes on its own
estimate. The chain is shortened, nearest the port first, while the
ungated registers' mean arrival is more than half a stage later than the
gated registers'. A register that the tree builder hangs straight on a
trunk net gets a leaf buffer of its own beside it. Every edit to the tree
is made here, before routing, so the routed tree is the one the flow built.

The two clocks are related at the chip's pins, so the ``axil_clk`` tree is
matched to the ``clk`` tree. Its 148 registers need a much shorter tree, so
buffers of the same cell are added at its root, one at a time, until the mean
arrivals at the registers of the two clocks agree within half a buffer's
delay. The remaining difference and the chip's own pin-to-pin skew are
covered by the inter-clock uncertainty of section 10.

The port budgets count from the mean clock arrival at the port registers,
which exists only once the tree is built. The functional constraints are
therefore read again after the tree, before setup and hold repair.

The clock wires estimated as M5 come out longer in delay than extracted,
so on release 1.0's routed database the mean arrival of ``axil_clk`` was
14 ps after that of ``clk`` at SS, within the 30 ps that the clock report
allows. Release 1.0's ECO stage took root stages out again and added the
SRAM and trunk buffers after routing. Release 1.1 makes those edits before
routing, and the ECO stage changes no clock net.

Two edits wait for the global routes (``flow/post_grt.tcl``, after the
global route stage's own repair), because the placement estimate of the
tree's wires misjudged them on run nox623 (area record, section 13). A port
register of ``clk`` whose clock arrives more than 25 ps after the mean, read
on the global routes, gets a leaf buffer of the tree's cell beside it, fed
from the net one level above its leaf buffer's input; the registers of one
leaf share the buffer, and a move that leaves them further from the mean is
undone. The scan ports count, since the functional mode times them. On
nox623 the level-3 buffer ``clkbuf_3_1_0_clk_regs`` fed leaves up to 95 um
away, which the placement estimate put 13 ps after the mean, the global
routes 35 ps and sign-off 60.9 ps, against the port skew limit of 47.05 ps.
The ``axil_clk`` root chain is then shortened, a buffer at a time, while
``axil_clk``'s mean arrival on the global routes is later than 15.5 ps
before ``clk``'s: on nox623 the global routes put it 8.8 ps after, and the
clock report of the routed database 36.3 ps after, against its 30 ps. Setup
and hold are repaired again if either edit was made. Last, the design rules
are repaired once more, because the stage's timing repair clones gates onto
nets that its design repair has already passed: on nox623 thirteen clones
on the scan-enable tree left 139 pins over 288 ps on the global routes and
142 in sign-off.

The ECO stage then repairs slew, setup and hold. The design repair sizes a
net by its estimated wire, so a long two-pin net can pass there and miss
Liberty's 320 ps once routed. Each input of a two-pin net longer than 40 um
whose extracted slew exceeds 300 ps therefore gets a buffer halfway along
its wire. On rebuild-a that split six nets, among them two wires of 104 and
115 um from the loader to a target memory that had reached 329 ps.

After its setup and hold repair the stage repairs slew, capacitance and
fanout once more, since the
repairs' own buffers had left two pins over 288 ps and one output over its
Liberty capacitance on release-c. A pin that the repair finds and still
leaves over a limit gets a last stage after the second round
(``flow/eco_swap.tcl``): its driver takes its SLVT twin, which has the same
footprint, so nothing is routed again. On run release-d that swapped one
flip-flop, whose far load had read 300.2 ps at SS.

The ECO sessions read the SPEF before the functional SDC, as sign-off does,
because the SDC counts each port budget from the register whose clock
arrival is nearest the mean when it is read. Read before the SPEF, it chose
on release-d a register that the extracted tree put 25 ps from the mean, and
nine paths from ``amp_tready`` that the ECO read as met missed setup by up
to 11.8 ps in sign-off. An output whose extracted load is within 5% of its
Liberty limit gets a buffer beside it that takes over its net, because the
design repair judges that load by its estimated wire and left one output at
23.58 fF against 23.04 fF through three rounds. A third ECO round with its
swap stage (``make eco3``) runs on the database of the swap stage after the
second round.

A clock net whose routed wire still breaks the slew limit after the second
round is split before the swap stage (``flow/eco_clock.tcl``). Its loads
over 270 ps get a clock buffer of their own, placed at the load that lies
nearest the others, and only the two nets are routed again. On p14b the
forward model's gated clock had one level-5 buffer in the channel left of
the even field memory that fed ten leaf buffers in the two channels to its
right. Its route went round the top of both memories, and the leaves read
281 to 298 ps against 288 ps. The new buffer stands among the leaves, and
the stage repairs no timing, since the third round reads the new
extraction after it.

The power stage (``flow/eco_power.tcl``) gives every SLVT logic cell off
the clock network with more than 40 ps of setup slack at SS its LVT twin,
which has the same footprint, so nothing is routed again. An SLVT cell
leaks about ten times as much as its LVT twin and takes 10 to 15% more
internal energy a transition. Swaps on any path that then falls under the
starting worst slack are put back. On p14b it kept 2,873 of 3,421 swaps
and lowered the workload power from 90.22 to 90.16 mW, with setup and hold
as before.

The scan stitch puts each ``scan_out`` buffer beside the last flip-flop of
its chain, and the Liberty models lump the wire from there to the pin into
the clock-to-output table at the macro's own load. The port-buffer stage
(``flow/eco_ports.tcl``) therefore gives every output whose driver lies
more than 40 um from its pin a BUFx4f at the pin, 1.5 um inside the core,
and routes the new nets. On p14b it buffered seven ``scan_out`` ports
(their drivers 100 to 155 um away) and ``phase_tuser[0]``, and the models'
clock-to-output came within 3.0 ps of the block's timing, from up to
12.6 ps.

The flip-flops take about an eighth of the workload power, nearly all of it
as internal energy at the clock pin on every edge. The last stage
(``flow/eco_flops.tcl``) gives every LVT scan flip-flop its RVT twin, of the
same footprint, where the worst setup slack at SS of each of its data, scan
and enable inputs and of its output is over 40 ps. The RVT SDFHx1 takes
about 3% less internal energy and clock-pin capacitance, but its
clock-to-output is about 25 ps and its setup about 12 ps longer at SS, and
its clock-to-output about 9 ps longer at FF, which only helps hold. Port
registers, found by walking the netlist from the data ports through the
logic cells, keep their flavour, so that the port timing and the models do
not move. Swaps on a setup or hold path that then falls under its starting
worst slack are put back, and a move of up to 0.5 ps on paths with no
swapped cell, from the lighter clock leaves, is accepted. The cell list
bars RVT cells for synthesis and repair; this stage takes RVT scan
flip-flops on purpose and only by swapping. On p14b it kept 13,893 swaps of
13,930 (37 put back): setup went from +7.1 to +6.8 ps at SS and hold from
+9.4 to +10.0 ps at FF in the stage's own timing.

16. RTL freeze
==============

The RTL was frozen at commit ``6cd0723``. Two later changes were made for
the rtl check of sign-off, which pairs each register of the RTL with a
flip-flop of the netlist by name, and neither changes the function:

===========  =========================================  ==================================
Commit       Change                                     Shown null by
===========  =========================================  ==================================
``e83fdd2``  register arrays packed, twin registers     bench, ``gatesim`` and
             derived from their partners, sequencer     ``scripts/array_recode_equiv.py``
             state kept in its own encoding             against ``dc84daa``
``6510ac1``  the lane update forms hi + 1 from hi       bench and
             instead of a register beside it            ``scripts/bound_recode_equiv.sh``
                                                        against ``5c3bfc7``
===========  =========================================  ==================================

The reasons are given in the run record of the closure runs. Any further
change to the RTL must give its reason from a report, a review finding or a
failing test, in its commit message and in the run record that follows it.

Release 1.1 changes three units for area, each from the cell area table of
release 1.0 (run record of the area runs), and keeps the function, the
rates and every port's behaviour:

=====================  =============================================  ==================================
Unit                   Change                                         Shown equal to release 1.0 by
=====================  =============================================  ==================================
``lss_divider``        a zero divisor in place of the saturate        ``make divider-equiv`` (every
                       flag; the quotient stages as in release 1.0    port, every cycle), the divider
                       (finding DR-22);                               unit test with exact ties and
                       ``amp_tready`` reaches only the port register  saturation (``make divider-test``)
                       loads, the valid and done flags and one flag
                       that steers the queue a cycle later
``lss_integrator``     ``phase_tready`` likewise                      ``make integrator-equiv``
``lss_forward``        each blur output's products and sum, and each  ``make forward-equiv`` with the
                       splat contribution, as one carry-save tree     stage registers taken out
                       with one adder; five stage registers fewer;
                       field accesses three to five cycles earlier
=====================  =============================================  ==================================

The scripts of the two changes above prove release 1.0's RTL against its
earlier commits and are run from a checkout of release 1.0.

17. Hand-off margins
====================

The block's own sign-off keeps two margins beyond the limits of the kit, for
the chip that times three copies of it flat. They are set in both SDCs or in
the flow, so that sign-off enforces them at every corner.

=============================  ================  ==========================================
Margin                         Value             Reason
=============================  ================  ==========================================
Hold, FF and SS, both modes    at least +6 ps    flat chip timing on this kit has read hold
                                                 inside a block 4 to 6 ps worse than the
                                                 block's own run
Signal transition              288 ps            90% of the 320 ps that the cell tables
                                                 reach, for the chip's own wire loads and
                                                 parasitic corners
=============================  ================  ==========================================

The transition limit is a ``set_max_transition`` in both SDCs, which the
``electrical`` check of sign-off reads at SS, TT and FF. The flow repairs
slews 10% inside it on estimated wires (``SLEW_MARGIN``), because the
estimate read a 60-load net 30 ps faster than its routed wire, so a
high-fanout net is split into a buffer tree by placement rather than driven
by a larger cell. The ECO stage splits a two-pin wire whose extracted slew
exceeds 270 ps.

Hold is repaired with a margin of 10 ps after the clock tree and at global
route (``HOLD_SLACK_MARGIN``), and again by the ECO stage on the routed
database with its extracted parasitics. The ECO's estimate of the wires to
its own new hold buffers read about 15 ps optimistic, and its setup repair
splits loads, so one round left single scan links below the margin at FF.
A second ECO round therefore starts from the first round's routed and
extracted database, with every clock change of the first round routed. It
repairs hold to +11 ps: on release-c's first round 235 endpoints at FF were
under +11 ps but 2,983 under +14 ps, so a margin of 14 ps would have
buffered thousands of paths that already kept the +6 ps. Both rounds repair
setup to +5 ps, since a path repaired to 0 ps read -1.2 ps at SS once
routed.

Each ECO round ends with a detailed route of the whole die, about 40
minutes on nox623 however few nets change. A round whose starting database
meets setup, holds by at least 8 ps (the +6 ps of the hand-off and 2 ps for
extraction) and keeps every slew and capacitance limit would change
nothing, so it keeps its starting database (``make eco``,
``ECO_HOLD_TARGET``), and so does a swap stage with no pin over a limit.
