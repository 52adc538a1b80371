================================
Tulameen-LSS integration notes
================================

1. Block
========

``tulameen_lss`` is the light-steering phase solver of one colour channel,
hardened as one flat macro on ASAP7. The chip places three instances, one for
each primary colour. Each instance has its own streams, register interface,
resets and scan chains. Its ports, registers and reset behaviour are specified
in the interface datasheet (Tulameen-LSS interface), and its arithmetic,
floorplan and clocking in the specification (Tulameen-LSS light-steering
phase solver). The macro is built with ``LANES`` = 2 (section 10).

The main figures of the macro are listed below, from run release-f.

.. figure-from: release-f

============================  ==============================================
Item                          Value
============================  ==============================================
Die, as the LEF ``SIZE``      244.08 x 187.92 um
Core                          241.92 x 185.76 um
Placed logic cells            130,429, and eight SRAM macros
Relaxation lanes              2
Core clock                    ``clk``, 941 ps (1.0625 GHz)
Register clock                ``axil_clk``, 1882 ps
Tile period, back to back     14,478 ``clk`` cycles (13.6 us), and two more
                              for each cell whose splat footprint straddles
                              two field words
Supplies                      ``VDD`` and ``VSS`` on M9, 0.7 V at TT
Power at the workload         90.0 mW at TT, estimate (section 6)
============================  ==============================================

No chip has yet been built with the macro. The rules below follow from its
final database, its constraints and its own sign-off.

2. Pins and orientation
=======================

2.1 Pin placement
-----------------

Signal pins lie on M4 along the west and east edges and on M5 along the north
edge. The south edge has no pins. Each pin is a 0.192 x 0.024 um shape at the
die edge. The table below gives the pin groups of the macro in R0, measured
along the edge from the lower-left corner of the die. Every bus has bit 0 at
the lower coordinate.

.. figure-from: release-f

===================================  =====  =====  ================
Pins                                 Edge   Layer  Span (um)
===================================  =====  =====  ================
``target_tdata[127:0]``              west   M4     3.08 to 78.16
``target_tlast``, ``target_tready``  west   M4     78.73 to 79.31
``target_tuser[8:0]``                west   M4     79.93 to 84.64
``target_tvalid``                    west   M4     85.26
``amp_tdata[63:0]``                  east   M4     3.08 to 35.82
``amp_tlast``, ``amp_tready``        east   M4     36.35 to 36.88
``amp_tuser[8:0]``                   east   M4     37.40 to 41.58
``amp_tvalid``                       east   M4     42.06
``phase_tdata[63:0]``                east   M4     44.08 to 90.40
``phase_tlast``, ``phase_tready``    east   M4     91.16 to 91.88
``phase_tuser[8:0]``                 east   M4     92.60 to 98.51
``phase_tvalid``                     east   M4     99.23
``axil_ar*``, ``axil_aw*``           north  M5     30.11 to 46.76
``axil_b*``                          north  M5     47.63 to 50.70
``axil_r*``                          north  M5     51.18 to 81.85
``axil_w*``                          north  M5     82.72 to 115.16
``irq``                              north  M5     116.03
``clk``                              north  M5     120.54
``rst_n``                            north  M5     121.55
``axil_rst_n``                       north  M5     122.56
``axil_clk``                         north  M5     123.56
``scan_en``                          north  M5     126.30
``scan_in[15:0]``                    north  M5     4.86 to 231.66
``scan_out[15:0]``                   north  M5     12.40 to 239.24
===================================  =====  =====  ================

The scan pins are spread over the whole north edge, about 15.1 um apart, with
each ``scan_out[i]`` about 7.6 um east of ``scan_in[i]``. They lie between the
register interface pins.

2.2 Orientations
----------------

Every instance may be placed in R0, MX, MY or R180 (``N``, ``FS``, ``FN`` and
``S`` in DEF). Rotation by 90 degrees is not allowed, because each ASAP7
routing layer has one direction and the pins and supply straps of the macro
follow it (M4 horizontal, M5 and M9 vertical).

.. figure-from: release-f

A position (x, y) in the macro moves to x' = 244.08 - x under MY and to
y' = 187.92 - y under MX.

The effect of each orientation at the pins is given below.

==============  ==============  ===============  ==============  =============================
Orientation     Target stream   Phase and        Register,       Order of pins
                                amplitude        clock, reset,
                                                 scan
==============  ==============  ===============  ==============  =============================
R0              west            east             north           as section 2.1
MY              east            west             north           reversed along the north edge
MX              west            east             south           reversed along west and east
R180            east            west             south           reversed along every edge
==============  ==============  ===============  ==============  =============================

The macro abstract carries no ``SYMMETRY`` statement. The chip's placement
script must therefore set the orientation of each instance explicitly, and a
tool that enforces LEF symmetry must be given ``SYMMETRY X Y`` for the macro.

2.3 Mirrored copies
-------------------

A mirrored copy has the same netlist and the same parasitics as the R0 copy,
so its timing is the same cell for cell, including the clock insertion delay,
and one SPEF serves every copy. What differs is where the chip's clock tree
meets it.

.. figure-from: release-f

``clk``, ``axil_clk``, ``rst_n`` and ``axil_rst_n`` sit symmetrically about
a line 0.012 um east of the vertical centre line. In an MY or R180 copy
``clk`` is therefore 123.54 um from the west edge, 0.024 um west of where an
R0 copy has ``axil_clk``, and the two clock pins stay 3.02 um apart. In MX and
R180 they are on the south edge. The chip balances the clocks at the pins of
each instance on its own (section 3).

The M9 supply straps run north and south over the whole core, so MX leaves
their x positions unchanged. The ``VDD`` straps reach 0.63 um further north
than the ``VSS`` straps, to the top M8 ``VDD`` strap, and therefore 0.63 um
further south in an MX copy (section 6.1). MY and R180 move the straps against
the 21.6 um strap pitch, as given below.

.. figure-from: release-f

==============  ======================  ======================
Orientation     First ``VDD`` strap     First ``VSS`` strap
==============  ======================  ======================
R0, MX          13.08 um                2.28 um
MY, R180        13.40 um                2.60 um
==============  ======================  ======================

Positions are the west edge of the first strap, measured from the west edge of
the placed instance.

.. figure-from: release-f

To land on a chip grid of one strap phase, a mirrored copy is therefore placed
0.32 um west (or 21.28 um east) of a position on which an R0 copy would land.

The eight SRAMs mirror with the macro. Inside it they are placed R0 and MY
with their pin edges facing the logic that uses them, so in an MY copy every
SRAM pin edge faces the other way. The fakeram abstracts allow every
orientation. The kit's SRAMs have no layout, so the chip's DRC and LVS must
take them as black boxes from their LEF pins, as the macro's own sign-off
did.

3. Clocks
=========

The chip must provide the clocks as follows.

=============================  ===============================================
Item                           Requirement
=============================  ===============================================
``clk``                        941 ps (1.0625 GHz)
``axil_clk``                   1882 ps, ``clk`` divided by two in the chip
                               clock generator, each rising edge coinciding
                               with a rising edge of ``clk``
Pin-to-pin skew                at most 20 ps between ``clk`` and ``axil_clk``
                               at the pins of each instance, either sign, at
                               every corner and in both modes
Scan shift                     both clocks at 200 MHz with coinciding edges
Clock uncertainty              setup 28 ps on ``clk`` and 56 ps on
                               ``axil_clk``, hold 8 ps, within which the
                               chip's jitter must fit
Driver at the pins             edges no slower than those of
                               ``BUFx4_ASAP7_75t_R``, with which every input
                               was timed
=============================  ===============================================

The paths between the two clocks are timed as synchronous paths, with no
synchronizer. The 20 ps of pin-to-pin skew is added to their uncertainty in
both modes, so a larger skew in the chip is not covered by the macro's
sign-off.

The macro's insertion delays and clock pin loads are given below. The
insertion delay is the mean arrival at the registers of that clock, which
is also the reference of the port budgets (section 5). The Liberty models
give the range of the trees as clock tree path arcs.

.. figure-from: release-f

============  ==========  ==========  ==========  ============  ============
Clock         SS          TT          FF          Pin load, SS  Pin load, FF
============  ==========  ==========  ==========  ============  ============
``clk``       352.0 ps    259.1 ps    207.8 ps    13.4 fF       13.9 fF
``axil_clk``  350.4 ps    260.8 ps    210.6 ps    1.62 fF       1.85 fF
============  ==========  ==========  ==========  ============  ============

.. figure-from: release-f

The port registers of ``clk`` lie within 36.7 ps of the mean, inside the 5% of
the period that sign-off allows.

4. Resets
=========

``rst_n`` resets the core (``clk``) and ``axil_rst_n`` the register interface
(``axil_clk``). Both are active low and asynchronous at the pins. Each passes
through a two-flop synchronizer in its own domain, for assertion and release
alike, because the kit's scan flip-flops have no asynchronous reset. A domain
therefore enters reset at the second or third rising edge of its clock after
its reset pin falls, and leaves it at the second or third edge after the pin
rises. Both clocks must run while a reset is low, or the reset is missed.

The minimum lengths are listed below.

====================  ==================  ====================================
Reset                 Minimum low         Clocks
====================  ==================  ====================================
``rst_n`` alone       4 ns                ``clk`` running, 4 cycles
``axil_rst_n`` alone  7.6 ns              ``axil_clk`` running, 4 cycles
Both                  4 ns and 7.6 ns     both running, released in any order
====================  ==================  ====================================

Two cycles of the minimum pass the synchronizer, one is the edge at which
every register of the domain takes the reset, and one covers the uncertain
first sample. A shorter pulse may be missed. The path from each reset pin to
its synchronizer is bounded to one period of its clock (941 and 1882 ps) and
has no hold check, so the pins may switch at any time.

Either reset may be applied alone, in mid-traffic. A core reset alone
abandons the tile in progress, and an output tile may end without ``tlast``.
The receivers of the phase and amplitude streams must pair tiles by the tile
number on ``phase_tuser[8:1]`` and ``amp_tuser[8:1]`` and drop a fragment. A
register reset alone returns the registers to their defaults and drops the
transaction in flight without a response, while the core finishes its tile.
An access in the first cycle after a reset pin rises is held off by the ready
outputs until the domain has left reset. The full behaviour is given in the
interface datasheet (Tulameen-LSS interface, section 6).

5. Ports and budgets
====================

The source of the target stream must send ``target_tuser[0]`` on the first
beat of every tile and a tile number in ``target_tuser[8:1]``. The macro does
not number tiles itself. Every port is registered directly behind its pin.

The budgets of the functional mode are listed below, each signed off but that
of ``scan_en``, as the paragraph after the table explains. Each budget is
the part of the clock period that the chip may take outside the macro,
counted from the mean clock arrival at the macro's registers (section 3). An
input may reach its pin up to the budget after that arrival, and an output
leaves the budget before the next one. The minimum outside delay is 0 ps on
every port, so the chip must hold an input until that arrival.

==============================================  ===  ==========  ========  ==================  =====
Ports                                           Dir  Clock       Budget    Driver              Load
==============================================  ===  ==========  ========  ==================  =====
``target_tdata``, ``_tvalid``, ``_tuser``,      in   clk         470 ps    BUFx4_ASAP7_75t_R
``_tlast``
``target_tready``                               out  clk         470 ps                        10 fF
``phase_tready``                                in   clk         380 ps    BUFx4_ASAP7_75t_R
``phase_tdata``, ``_tvalid``, ``_tlast``,       out  clk         380 ps                        5 fF
``_tuser``
``amp_tready``                                  in   clk         420 ps    BUFx4_ASAP7_75t_R
``amp_tdata``, ``_tvalid``, ``_tlast``,         out  clk         420 ps                        5 fF
``_tuser``
``axil_*`` inputs                               in   axil_clk    850 ps    BUFx4_ASAP7_75t_R
``axil_*`` outputs, ``irq``                     out  axil_clk    850 ps                        5 fF
``scan_in``                                     in   clk         470 ps    BUFx4_ASAP7_75t_R
``scan_out``                                    out  clk         470 ps                        5 fF
``scan_en``                                     in   clk         50 ps     BUFx4_ASAP7_75t_R
==============================================  ===  ==========  ========  ==================  =====

``scan_en`` must come from a register of the chip's test controller beside
the macro, because its tree reaches every scan flip-flop within the period.
The flow times ``scan_en`` at this budget, and the Liberty models carry its
arcs. Sign-off holds it low in the functional mode, because the port-skew
rule would otherwise take every scan flip-flop as a port register, so the
50 ps budget itself is not signed off. Sign-off times ``scan_en`` in the
shift mode instead, at the tester's budget of 2 ns on the 5 ns period, at
SS and FF, to every scan flip-flop and to the test enable of every clock
gate. The sign-off of release 1.0 held ``scan_en`` at a constant in both
modes, so for that release its paths are not signed off at all.
The reset pins are driven by the same cell and timed as in section 4. In scan
shift every port but the resets gets 2 ns outside the macro on the 5 ns
period, ``scan_en`` among them.

6. Supplies and power
=====================

6.1 Supply pins
---------------

The macro is fed only through its M9 straps, listed below. Inside, the grid
uses M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and M8
and M9 meshes at 21.6 um. Signals are routed on M2 to M7. The LEF obstructs
every layer from M1 to M9 over the whole die, so the chip routes nothing over
the macro.

.. figure-from: release-f

========  =====  ======  ======  ========  ===================  ====================
Net       Layer  Shapes  Width   Pitch     First strap, R0      Extent in y
========  =====  ======  ======  ========  ===================  ====================
``VDD``   M9     11      1.6 um  21.6 um   13.08 um             1.071 to 187.480 um
``VSS``   M9     12      1.6 um  21.6 um   2.28 um              1.071 to 186.849 um
========  =====  ======  ======  ========  ===================  ====================

Both IR figures below feed ``VDD`` over its 11 shapes and ``VSS`` over its 12
as ideal supplies, so the chip's grid must connect to every shape. The static
drop limit of the specification is 3% of the supply per rail (21 mV at
0.7 V) for the macro and the chip grid together. The specification keeps 1%
for the macro's own grid, which leaves 2% (14 mV) for the chip from its
supply to the M9 pins of each instance.

6.2 Power and static drop
-------------------------

Two measurements of one instance at the workload of the testbench are listed
below. Both rest on the SRAM abstracts and the specification's SRAM powers
(4 mW for each 256x64 and 6 mW for each 256x128 macro), so they are
estimates.

.. figure-from: release-f

=============================  ==========================  ==========================
Figure                         Sign-off power and ir       ``make power-ir``
=============================  ==========================  ==========================
Corner                         TT, 0.7 V                   TT, 0.7 V
Activity                       whole workload run          one tile of the workload,
                                                           14,019 cycles
Internal                       40.6 mW                     39.1 mW
Switching                      8.2 mW                      6.5 mW
Leakage                        1.2 mW                      1.2 mW
SRAM figures of the            40.0 mW, added              40.0 mW, in place of the
specification                                              SRAM Liberty share
Total                          90.0 mW                     62.8 mW
of which SRAM macros           64.0 mW                     40.0 mW
of which clock tree            8.2 mW                      8.4 mW
Supply current                 128.6 mA                    89.7 mA
Static drop, ``VDD``           1.14% (7.99 mV)             1.08% (7.59 mV)
Static drop, ``VSS``           1.58% (11.1 mV)             1.54% (10.80 mV)
=============================  ==========================  ==========================

Both take their activity from a simulation of the final netlist without cell
delays, so glitch power is left out. The sign-off column's internal,
switching and leakage rows are the sums of its per-instance report, and its
clock tree row counts the tree's buffers and clock gates by name.

.. figure-from: release-f

They differ mainly in the SRAMs. The sign-off check adds the specification's
40 mW to the 24.0 mW that the fakeram Liberty views already give, while
``make power-ir`` puts the 40 mW in place of that share. The internal,
switching and leakage rows include the Liberty share in both columns. The
cells differ by 3.2 mW (26.0 against 22.8 mW). The two
take their activity over different windows (the whole run against the busy
part of one tile) and their parasitics from different extractions, and the
difference was not traced further.

.. figure-from: release-f

Three instances draw 270 mW by the sign-off figure. On the same figure the
macro's own drop on ``VDD`` is 0.14% over the 1% share of section 6.1, and
on ``VSS`` 0.58% over it, so the chip has 1.86% on ``VDD`` and 1.42% on
``VSS`` from its supply to the M9 pins of each instance.

7. Timing at the chip
=====================

7.1 Margins
-----------

The macro is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV
on cells and nets and 10% on the SRAMs, which have a typical view only. Its own
hold target is +6 ps at SS and at FF in both modes, and signal slews are held
within 288 ps, 90% of the 320 ps that the cell tables reach. The margins, the
worst of both modes, are given below.

.. figure-from: release-f

=========================  ===========  ===========  ===========  ==============
Check                      SS           TT           FF           Target
=========================  ===========  ===========  ===========  ==============
Setup                      +5.8 ps      +133.2 ps    +187.9 ps    0 ps
Hold                       +18.4 ps     +15.0 ps     +9.3 ps      +6 ps
Output setup               +102.9 ps    +190.5 ps    +240.7 ps    0 ps
Output hold                +76.4 ps     +51.4 ps     +35.8 ps     0 ps
Signal slew, worst         284.7 ps     250.9 ps     258.6 ps     288 ps
Clock pin slew, worst                   38.3 ps                   60 ps
=========================  ===========  ===========  ===========  ==============

.. figure-from: release-f

Run release-f meets every target of the table and ends SIGNOFF PASS. Its
worst setup path at SS runs from the input ``amp_tready`` and touches no
SRAM; paths through the SRAMs rest on their typical-only views at every
corner, so their timing is an estimate.

7.2 Flat timing
---------------

The chip is signed off flat, with its own netlist and the netlist of the macro
linked together. The SPEF of the macro is read once for each instance, as in
this OpenSTA example:

.. code-block:: tcl

   read_verilog chip.v
   read_verilog tulameen_lss.v
   link_design chip
   read_spef chip.spef
   read_spef -path u_lss_red   tulameen_lss_ss.spef
   read_spef -path u_lss_green tulameen_lss_ss.spef
   read_spef -path u_lss_blue  tulameen_lss_ss.spef

The same SPEF serves every orientation. ASAP7 has one set of extraction
rules, so the SS and FF files hold the same extraction. The chip must apply
at least the macro's derates and clock uncertainty inside the instances.

Flat timing can read hold inside the macro 4 to 6 ps worse than the macro's
own run, because the edges and slews at the clock pins come from the chip's
tree and not from the driving cell of the macro's constraints. The +6 ps hold
target covers this. A hold miss inside the macro found in flat timing is
repaired by the macro's ECO stage, not at the chip.

7.3 Liberty models
------------------

The Liberty models serve chip timing before flat sign-off. Each was written
by ``write_timing_model`` in a session with only its corner loaded, from the
functional constraints without ``set_driving_cell``. The models carry no
derates, clock uncertainty or port budgets, which the chip applies itself.
Setup and hold at the inputs are single values taken with ideal input edges,
so the chip's own input slew is not reflected in them. ``scan_en`` is not held
in the models, so the scan paths and its own setup and hold arcs are
included. The views check compares them with the block's own timing under
the same constraints, with ``scan_en`` free. The timing through the SRAMs
rests on the typical-only abstracts and is an estimate at both corners.

.. figure-from: p14b

A clock-to-output table holds the wire from the last cell to the port at
the macro's own load, so the models read the output timing early on long
output nets. Every output whose driver lay more than 40 um from its pin
therefore has a buffer at the pin. On the views of run p14b the setup and
hold arcs, ``scan_en``'s among them, equal the block's own timing at SS and
FF, and the clock-to-output values lie within 3.0 ps of it
(``amp_tuser[7]``), inside the check's tolerance of 5 ps.

8. Scan
=======

.. figure-from: release-f

The 15,750 flip-flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
Chain i takes the i-th sixteenth of the flip-flops ordered from west to east.
It starts with the ``axil_clk`` flip-flops of its slice, runs south through
the west half of the slice and back north through the east half. Where a chain
passes from ``axil_clk`` to ``clk`` it goes through a ``DLLx1`` lockup latch
clocked by ``axil_clk``. The kit's scan flip-flop has only an inverted output,
so a chain of odd length delivers its data inverted. The chains are listed
below.

.. figure-from: release-f

======  ========  =======  ========  =========================
Chain   Flops     Lockup   Inverted  Clocks
                  latches
======  ========  =======  ========  =========================
0       984       0        no        ``clk``
1       984       0        no        ``clk``
2       985       0        yes       ``clk``
3       984       0        no        ``clk``
4       984       1        no        ``axil_clk``, then ``clk``
5       985       1        yes       ``axil_clk``, then ``clk``
6       984       1        no        ``axil_clk``, then ``clk``
7       985       1        yes       ``axil_clk``, then ``clk``
8       984       1        no        ``axil_clk``, then ``clk``
9       984       1        no        ``axil_clk``, then ``clk``
10      985       1        yes       ``axil_clk``, then ``clk``
11      984       1        no        ``axil_clk``, then ``clk``
12      984       0        no        ``clk``
13      985       0        yes       ``clk``
14      984       0        no        ``clk``
15      985       0        yes       ``clk``
======  ========  =======  ========  =========================

In shift mode ``scan_en`` is 1, every clock gate is forced on, and both clocks
run at 200 MHz (5 ns) with coinciding edges and the 20 ps pin-to-pin skew of
section 3. The tester keeps 2 ns of the period outside the macro on every pin.

.. figure-from: release-f

A pattern takes 985 shift cycles. On run release-f the shift mode had +2077.9
ps of setup at SS and +9.3 ps of hold at FF. ``make scan-flush`` shifted
patterns through all 16 chains of the final netlist and found no mismatch. That
simulation has no cell delays, so it checks the chain order and polarity, not
the timing. ``scan_out`` carries no defined value in the functional mode.

9. Hand-off views
=================

``make views`` writes the views of the final database into ``build/views``,
as listed below.

==========================  =======================================================
File                        Contents
==========================  =======================================================
``tulameen_lss.gds``        layout, with the SRAMs as cells without layout
``tulameen_lss.lef``        abstract, with the pins and every used layer obstructed
``tulameen_lss.v``          netlist without fillers, decaps and taps
``tulameen_lss_ss.spef``    parasitics for the SS corner
``tulameen_lss_ff.spef``    parasitics for the FF corner, the same extraction
``tulameen_lss_ss.lib``     timing model at SS, 0.63 V, 100 C
``tulameen_lss_ff.lib``     timing model at FF, 0.77 V, 0 C
``tulameen_lss_func.sdc``   functional constraints
``tulameen_lss_shift.sdc``  scan shift constraints
==========================  =======================================================

``make release-views`` copies the abstract, the models and the constraints
into ``release/`` and lists the GDS, netlist and parasitics there by size and
SHA-256. ``release/`` holds the views of run p14b, whose complete sign-off
run passes, while the figures of sections 3 and 6 are release-f's unless a
figure names p14b. Both constraint files source ``/opt/signoff/sdc.tcl`` of the
sign-off installation for ``at_mean_arrival``, which sets each port budget
from the mean clock arrival at the registers, so they read only where that
installation is present. A chip that times the ports from its own
constraints takes the budgets of section 5 against the insertion delays of
section 3.

10. Lane count
==============

``LANES`` sets the number of relaxation lanes, with legal values 2 and 4. The
macro is built with 2, the value nearer the planned size at the first
synthesis. A four-lane derivative keeps the ports, registers, streams and
constraints of this datasheet, and changes the figures below.

.. figure-from: synth-lanes

======================================  ======================  ======================
Figure                                  ``LANES`` = 2           ``LANES`` = 4
======================================  ======================  ======================
Mesh banks                              two ``fakeram_256x64``  four ``fakeram7_128x64``
SRAM macros                             eight                   ten
Iteration bound                         560, 556 measured       304 cycles
Relaxation of a tile, bound             8,960 cycles            4,864 cycles
Cells at first synthesis                96,712                  133,882
Flip-flops at first synthesis           15,337                  23,205
Area with macros at first synthesis     21,130 um2              26,292 um2
SRAM power, specification figures       40 mW                   44 mW
======================================  ======================  ======================

A four-lane derivative is a new hard macro, with its own floorplan, outline,
pin positions, scan chains, views and sign-off, and its locked macro powers
then include 3 mW for each 128x64 bank.
