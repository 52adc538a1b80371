======================================
Area recovery runs of 25 December 2026
======================================

1. Release 1.0 by unit and kind
===============================

Release 1.0 is the final database of run release-f (``eco5/6_final.odb``).
``scripts/area_table.py`` sums its cell area by unit and by kind. Units
follow the layout picture's attribution: registers carry their unit's
name, and every other cell takes the unit of most of its nearest named
neighbours. Kinds are scan flip-flops, adder cells (XOR, XNOR, majority,
full and half adders), other logic, buffers added by design and timing
repair, hold buffers (the repair's ``hold`` prefix), the clock tree (clock
gates and every cell that drives a clock net, with the tree builder's
dummy loads) and taps. Fill and decap cells are left out.

The following table gives release 1.0's final database in um2:

=============  ==========  =======  =======  ======  ======  =====  =====  ========  =======
Unit           Flip-flops  Adders   Logic    Repair  Hold    Clock  Taps   Total     Cells
=============  ==========  =======  =======  ======  ======  =====  =====  ========  =======
Lane 0         1,474.6     551.9    1,220.6  83.1    141.2   109.5  0      3,580.9   25,763
Lane 1         1,462.8     560.2    1,133.3  78.6    125.6   105.7  0      3,466.2   24,627
Forward model  1,173.2     1,332.7  2,171.6  138.8   176.8   110.6  0      5,103.7   41,683
Divider        869.2       406.4    1,092.2  37.7    105.2   74.8   0      2,585.6   20,063
Integrator     235.7       189.9    286.6    17.3    93.3    23.4   0      846.1     6,876
Loader         378.7       67.2     307.7    52.9    116.4   32.8   0      955.7     7,343
Control        156.5       9.6      176.9    22.8    83.5    21.9   0      471.2     4,056
No unit        0           0        0.8      0       0       0      209.8  210.6     7,212
Total          5,750.7     3,117.8  6,389.7  431.3   841.9   478.6  209.8  17,219.9  137,623
Cells          15,758      20,141   76,572   4,117   10,964  2,877  7,194
=============  ==========  =======  =======  ======  ======  =====  =====  ========  =======

The same script on the synthesised netlist (``1_synth.odb``, 14,434.7 um2)
and on the placed database (``3_place.odb``, 15,640.2 um2 without taps)
shows where the area came in. The following table gives the totals by
kind at each stage in um2:

==========  ==========  =======  =======  ======  =====  =====  ========
Stage       Flip-flops  Adders   Logic    Repair  Hold   Clock  Total
==========  ==========  =======  =======  ======  =====  =====  ========
Synthesis   4,592.7     3,117.7  6,722.7  0       0      1.6    14,434.7
Placement   5,750.4     3,117.7  6,385.9  384.7   0      1.6    15,640.2
Final       5,750.7     3,117.8  6,389.7  431.3   841.9  478.6  17,010.1
==========  ==========  =======  =======  ======  =====  =====  ========

Synthesis counts ABC's own buffers as logic, and placement's repair
replaced them. The scan cells add 1,158 um2 to the flip-flops, and the
hold buffers (10,964 cells, 842 um2), all added at the clock tree stage or
after routing, are the largest single addition after placement.

The registers with the most bits are the lanes' line buffers
(``current_line`` 1,088, ``above_line`` 801 and ``error_line`` 512 a lane,
1,751 um2 as scan cells for both lanes), then the divider's stage
registers (``skid_data`` 480, ``divisor`` 448, ``remainder`` 448,
``triple`` 408, ``shift`` 336) and the forward model's blur window
(``slot`` 512).

The cell mix is dominated by x1 and x2 cells: 15,645 NOR2, 5,418 NAND2,
13,004 XOR2 and 3,230 XNOR2, 3,907 MAJ, and 17,986 inverters. The block's
cell list bars every fractional-strength cell (xp33, xp5, xp67), as the
platform does, so NOR2x1 (0.0875 um2) stands where NOR2xp33 (0.0583 um2)
would do, and XOR2x2 (0.1604 um2) where XOR2xp5 (0.1312 um2) would.

2. Synthesis mapping
====================

Release 1.0 maps with ABC's area script (``ABC_AREA = 1``), which is a
delay-oriented ``map`` throughout, over Kogge-Stone prefix adders, with the
platform's adder cells unused. Four synthesis runs of release 1.0's RTL
tried the alternatives, each ``make synth`` in a folder of its own, and
``scripts/area_table.py --all`` measured each ``1_synth.odb``:

- map-a: ABC's speed script for the whole design at the 941 ps target
  (``ABC_AREA = 0``), the mapping that release 1.0 gave up because it turns
  the prefix adders into ripple chains.
- map-b: the adders, subtractors, comparators and multipliers moved into a
  module of their own (Yosys ``submod``) and mapped by the area script,
  and the rest mapped by the speed script.
- map-c: release 1.0's mapping with the fractional-strength cells allowed.
- map-d: as map-c, with Yosys's full- and half-adder extraction onto the
  platform's FAx1 and HAxp5 cells (``ADDER_MAP_FILE``).

The following table gives the synthesised cell area without macros in um2:

=========  ==========  =======  =======  ========  =======  =========
Run        Flip-flops  Adders   Logic    Total     Cells    Change
=========  ==========  =======  =======  ========  =======  =========
1.0        4,592.7     3,117.7  6,722.7  14,434.7  116,935
map-a      4,592.7     3,564.0  5,007.5  13,165.8  99,095   -8.8%
map-b      4,630.6     3,512.0  6,549.3  14,693.4  117,769  +1.8%
map-c      4,592.7     1,446.1  6,260.3  12,300.7  127,190  -14.8%
map-d      4,592.7     2,229.3  4,709.4  11,533.0  108,553  -20.1%
=========  ==========  =======  =======  ========  =======  =========

Mapping the adders apart (map-b) gained nothing: the speed script saves
area mainly by turning the prefix adders into ripple chains, which map-a
shows in its 7,102 majority cells against release 1.0's 3,907, and the
rest of the logic maps to about the same area either way. The split
mapping was not kept. The cell list is the larger lever: map-c saves
2,134 um2 of the 1.0 netlist with its mapping unchanged, and map-d
another 768 um2. Runs area-a (map-c) and area-b (map-d) carry the two
netlists through placement, with the clock-tree edits moved before
routing (section 4), to judge their timing and pin access.

3. Hold buffers of release 1.0
==============================

The hold buffers of release-f were counted by comparing the instances of
one stage's database with the next (``hold*`` names; none is ever removed).
The repair's own RSZ-0032 line gives only the last pass of a stage, so the
log counts are low after the clock tree stage. The following table gives
the count of each stage:

=================================  ======  =============  ==============
Stage                              Added   Cell           RSZ-0032 line
=================================  ======  =============  ==============
Placement repair                   0
Clock tree stage (post_cts.tcl)    8,614   BUFx2, LVT     8,614
Repair after global route          887     BUFx2, LVT     63
ECO round one                      585     HB4xp67, RVT   310 and 5
ECO round two                      861     HB4xp67, RVT   320
ECO round three                    22      HB4xp67, RVT   5
=================================  ======  =============  ==============

The ECO rounds took the RVT hold cell because ``flow/eco.tcl``, run by
itself, never barred the cell list: the final database holds 1,463
HB4xp67 RVT cells and 23 other barred cells. Each HB4xp67 adds about 45 ps
where 1 to 11 ps was missing.

Each buffer was given to the endpoint that it reaches with the worst hold
slack once every hold buffer is taken out, and a sample path of each large
group was read at FF. The following table gives the groups:

==================================  =======  ==============================================
Endpoints                           Buffers  Cause at FF
==================================  =======  ==============================================
Scan inputs (SI)                    4,927    762 links between clock gates' branches (2,140
                                             buffers, skew); links within one branch on
                                             different leaves (2,684, slack +10.0 ps median
                                             without buffers, so bought by the 10 ps margin)
SRAM inputs                         4,385    SRAM clock 50 to 85 ps after the launching
                                             gated leaf, with the macros' flat 50 ps hold
Loader ``target_even_wr_data``      485      input with 0 ps minimum delay from the mean
                                             arrival (200.1 ps), captured at 245.0 ps
Divider amplitude port registers    452      port registers at 285.8 ps against the
                                             divider's gated leaf at 195.6 ps
Integrator ``phase_tdata``          220      as the amplitude port registers
Other                               500
==================================  =======  ==============================================

The tree builder puts the ungated registers on a net of their own
(``clk_regs``) behind four delay buffers that it sized to match the gated
branches on its own estimate, and that tree ended about 40 ps after the
gated leaves at FF. The SRAM clock pins, the port registers and the scan
links into the ungated registers all pay for it.

The worst setup path of release 1.0 (``amp_tready`` to
``u_divider.amp_tdata[4]``, +5.8 ps at SS) carries eight hold buffers
(222.6 ps at SS). All eight were added at the clock tree stage, not after
routing: its repair saw the port registers' leaf 90 ps after the divider's
gated leaf and put the buffers on the nets that the ready input shares
with the data path (the ``out_open`` enable and the output mux chain). With
every hold buffer taken out, the path's setup slack at SS would be +185.6 ps
(estimate on the final database).

About 1,400 of the clock tree stage's buffers were bought by its 10 ps
margin alone (endpoints between +0 and +10 ps before repair), against the
+6 ps that the hand-off needs. These figures come from release-f's
databases with ``constraints/func.sdc`` and the scan enable free, as the
flow times them; attribution to endpoints is an estimate.

4. Fractional cells at placement
================================

Runs area-a (map-c) and area-b (map-d) ran ``make place NUM_CORES=4``
and ``make placed-timing NUM_CORES=4`` from release 1.0's RTL and flow, the
cell list aside, each in a clean build folder. ``flow/floorplan.py`` sized
each core from its own netlist at 54% first placement. The placed-timing
target repairs a copy of the placed database and reports setup at SS and
the lanes' loop slack. The following table gives the figures:

========================  ===============  ===============  ===============
Figure                    Release 1.0      area-a (map-c)   area-b (map-d)
========================  ===============  ===============  ===============
Core (um)                 241.92 x 185.76  231.12 x 177.66  226.80 x 174.42
Cells at placement (um2)  15,640.2         13,834.1         12,983.3
Repair buffers (um2)      384.7            593.6            504.6
Setup at SS, repaired     not run          +0.11 ps         -123.56 ps
TNS at SS, repaired       not run          0                -1,409.3 ps
Loop slack at SS (ps)     not run          +106.7, +112.6   +96.6, +9.1
========================  ===============  ===============  ===============

The full-adder cells sit on the lanes' update paths, where a ripple of
FAx1 cells starts 577 ps short before repair and stays 124 ps short after
it, so map-d is not used. Map-c meets setup at SS after a repair of 132
resized cells and 33 buffers, and keeps both loops over 100 ps. The flow
uses the fractional cells from here on, and the routed database is to show
whether their pin access costs any violation. Its core is still 5% above
the 39,100 um2 that a die of 40,000 um2 allows.

5. Forward model region
=======================

Release 1.0 left the forward model to the placer, which spread it over the
loader's corner west of the field pair and the centre of the north band.
Two regions were tried on the map-c netlist (release 1.0's RTL), both with
the member list taken from the layout picture's attribution (36,381 cells),
because the floorplan's own clustering joins the forward model's logic to
the rest of the south band and kept only 3,148 cells.

Run area-c gave the region two parts: the south band from the flux memory
to the target pair, around the field pair, and the north band east of the
lane strips above the target pair. The global placer kept the cells only to
the region's bounding box, which spans the lane strips, and put the
forward model over lane 1's strip and the target pair:

.. code-block:: text

   [INFO FLW-0913] Region forward released before detailed placement, 26294 cells moved into it

Run area-d made the region one rectangle, the south band from the flux
memory to the field pair's east side, and gave it 85% of the band's spare
width (45% in release 1.0). At 66% density in the region, 6,307 cells were
left outside it by global placement, and the detailed placer could not
legalise them once they were moved inside:

.. code-block:: text

   [INFO FLW-0913] Region forward released before detailed placement, 6307 cells moved into it
   [INFO DPL-0034] Detailed placement failed on the following 281 instances:
   [ERROR DPL-0036] Detailed placement failed.

Both runs were stopped there. The region needs a density near the lane
strips' 55%, which the smaller forward model of release 1.1 and a wider
share of the band are to give; until then the flow keeps release 1.0's
floorplan, and the region stays open.

6. Clock tree stage
===================

Two runs carried the map-c netlist (release 1.0's RTL, fractional cells)
through the clock tree stage with ``make cts NUM_CORES=4`` and NUM_CORES=3
(area-a) from their own placements. Run area-a used the flow with the SRAM
clock buffers and trunk leaves moved before routing and nothing else. Run
clock-a added the rest of the change of commit ``0a72b41``: scan chains by
clock branch, the ungated tree matched to the gated branches, and each SRAM
clock buffer moved up the tree while the SRAM is clocked later than its
launch registers. Its log gave:

.. code-block:: text

   post_cts: clk_regs minus gated mean arrival -7.3 ps, 4 delay buffers
   post_cts: g_lane\[0\].g_bank.u_mesh_bank.u_macro clock 360.8 ps, launch mean 377.3 ps, 1 levels up
   post_cts: u_field_ram_even.u_macro clock 408.6 ps, launch mean 410.9 ps, 0 levels up
   post_cts: u_phase_ram.u_macro clock 355.1 ps, launch mean 393.6 ps, 1 levels up

At the placement estimate the ungated tree ended 7.3 ps before the gated
branches, so no delay buffer was taken out, and five of the eight SRAM
clock buffers moved up one level. The hold buffers were counted in each
database by name. The following table gives the figures after the stage's
repair:

=============================  ===========  ===============  ===============
Figure                         Release 1.0  area-a           clock-a
=============================  ===========  ===============  ===============
Hold buffers                   8,614        3,449            2,459
Hold buffer area (um2)         628          352              251
Scan chain branch changes      762 links    not counted      84
Setup at the flow's corners    -6.2 ps      -91.9 ps         -65.0 ps
Setup TNS                      -9.1 ps      -901.3 ps        -742.1 ps
Hold at the flow's corners     +7.5 ps      +9.9 ps          +8.3 ps
=============================  ===========  ===============  ===============

The fractional cells let the repair use the HB4xp67 delay cell, so fewer
and larger hold cells stand in for release 1.0's BUFx2 chains. The worst
setup paths of clock-a are lane 0's update paths (``stage[84]`` to
``diagonal_2x[17]``, -65.0 ps), through a chain of ten NOR2xp33 and
INVxp33 gates of 27 to 89 ps each, with 53 ps of skew between two leaves of
lane 0's gated tree. ABC's area script sizes gates against the design's
slowest path in its wire-free model, so the lanes' paths were left on the
weakest cells. Run area-e (the new RTL of section 7 with the same flow)
started the stage's repair at -878.8 ps on the same lane paths and was
stopped. Run area-f sizes the gates against a 700 ps target in the flow's
own synthesis script (section 7).

7. RTL of release 1.1
=====================

The divider, the integrator and the forward model were rewritten as the
plan's section 16 lists, and each was proved against its release 1.0 copy
(``make unit-checks``). The locked bench passes on the merged RTL (16 of 16
items), with ``bench_tile_cycles`` 14,660 against 14,665, since the
forward model's field accesses come three to five cycles earlier. The
mutant run passes its bars with survivors 21, 24, 99, 104, 106 and 109.

Synthesis of the merged RTL with the fractional cells (run area-e) gave the
following cell area by unit, in um2, against release 1.0's RTL with the
same cell list (map-c):

=============  ========  ========  ======
Unit           map-c     area-e    Change
=============  ========  ========  ======
Lane 0         2,646.4   2,433.6   -212.8
Lane 1         2,591.7   2,386.9   -204.8
Forward model  3,775.4   3,568.0   -207.4
Divider        1,804.9   1,495.4   -309.5
Integrator     583.8     570.6     -13.2
Loader         607.3     606.2     -1.1
Control        291.2     287.9     -3.3
Total          12,300.7  11,348.6  -952.1
Flip-flops     15,750    14,750    -1,000
=============  ========  ========  ======

The lanes' RTL did not change, yet their area fell by about 210 um2 each.
The divider's two-step stage raised the design's slowest wire-free path,
and the area script recovers area on every shorter path up to it, so the
lanes were mapped to weaker cells. Run area-e began the clock tree stage's
repair at -878.8 ps on lane paths and was stopped.

The change was reviewed by a reviewer who saw only the specification and
the change (findings DR-22 to DR-25). Two findings are timing faults that
the review showed on the stages alone, placed and repaired at SS: the
divider's two-step stage (-21.1 ps, where release 1.0's radix-4 stage
passes at +96.8 ps) and the forward model's chained share trees (-64.5 ps).
The divider's stages go back to release 1.0's radix-4 step, and the share
tree of a is built beside that of b. The review's lockstep simulations of
both releases (36 divider tiles, 48 integrator tiles, 20 forward tiles, with
resets in mid-stream and six ready patterns) found no functional
difference.

8. Gate sizing against the lanes' paths
=======================================

Two attempts followed the lanes' misses of section 7, both on the merged
RTL with the divider's two-step stage. Run area-f gave the flow a
synthesis script of its own whose ABC script was to size gates against a
700 ps target (``upsize -D {D}`` and ``dnsize -D {D}``) in place of the
design's slowest path. It gave 11,317.3 um2, within 0.3% of area-e, and
placement's repair started at -809.2 ps on lane 1's update paths. The run
tested nothing: Yosys puts the target in place of ``{D}`` only in its own
scripts, which a later run showed when ``map -D {D}`` stopped ABC with a
command error. The run was stopped and the script not kept.
Run map-e bars the xp33 cells whose stronger twin has the same area (AOI21,
AOI22, INV, NAND2, OAI21 and OAI22), which the lanes' paths were made of:
11,341.2 um2 against area-e's 11,348.6 um2. The cell list keeps that bar
(commit ``ce33852``), and the divider's stages went back to radix 4
(finding DR-22), which removes the slow stage that set the design's
slowest path.

9. RTL after the review
=======================

With the divider's radix-4 stages back and the share trees side by side,
synthesis of the merged RTL (run area-i, commit ``7db93f1``, with the cell
list of map-e) gave 12,275.3 um2 and 15,160 flip-flops, against 11,348.6
um2 for area-e and 12,300.7 um2 for release 1.0's RTL with the fractional
cells (map-c). The following table gives the units in um2:

=============  ========  ========  ========
Unit           map-c     area-e    area-i
=============  ========  ========  ========
Lane 0         2,646.4   2,433.6   2,551.3
Lane 1         2,591.7   2,386.9   2,513.5
Forward model  3,775.4   3,568.0   3,930.3
Divider        1,804.9   1,495.4   1,809.5
Integrator     583.8     570.6     573.3
Loader         607.3     606.2     610.5
Control        291.2     287.9     286.9
Total          12,300.7  11,348.6  12,275.3
=============  ========  ========  ========

The divider alone gains 91 um2 on release 1.0 (its own synthesis, 2,341.5
against 2,432.2 um2), and the forward model's second tree costs about
52 um2. The rest of the change from area-e is ABC's mapping: the forward
model's blur products, whose RTL did not change, came out 917 um2 larger
in the forward model's own synthesis after the share fix. Two more
synthesis runs of the same RTL gave the design's slowest path a fixed
target, with the target written into the ABC script by the flow's own
synthesis script: 12,251.9 um2 at 600 ps (map-f) and 12,221.6 um2 at 700 ps
(map-g). Neither changes the area by more than 0.5%, so a fixed target is
not kept either. The floorplan sizes area-i's core at 230.04 x 177.12 um
(40,744.7 um2) at 54% first placement, against the 39,100 um2 that a die
of 40,000 um2 allows.

On this RTL the locked bench passes (16 of 16 items), and the coverage and
mutant checks pass their bars (``make mutants NUM_CORES=2``), with
survivors 22, 25, 99, 104, 106 and 109, which are not yet traced.

10. Placement of the reviewed RTL
=================================

Run area-i carried the reviewed RTL (commit ``7db93f1``) through
``make place``, ``make placed-timing`` and ``make cts``, all at
NUM_CORES=8. Global placement took 21 min 5 s. The following table gives
the placed database against release 1.0's and area-a's:

==========================  ===========  ========  ========
Figure                      Release 1.0  area-a    area-i
==========================  ===========  ========  ========
Cells at placement (um2)    15,640.2     13,834.1  14,118.7
Repair buffers (um2)        384.7        593.6     927.9
Setup at SS, repaired copy  not run      +0.11 ps  -61.36 ps
TNS at SS, repaired copy    not run      0         -453.4 ps
Loop slack at SS, lane 0    not run      +106.7    +108.6
Loop slack at SS, lane 1    not run      +112.6    +18.9
==========================  ===========  ========  ========

The repair on the copy started at -807.9 ps on 703 endpoints, all in the
lanes (``g_lane[0].u_lane.diagonal_2y[16]`` first), and ended at -61.4 ps
on ``g_lane[0].u_lane.cross_2_high[24]`` after 2,282 resized cells and 317
buffers. Placement's design repair added 11,056 buffers (928 um2) for the
slews and loads of the weaker cells. The lanes' RTL is unchanged since
release 1.0, so their misses come from the mapping of their logic to the
fractional cells, which differs from run to run (sections 7 and 9). The
next step is to map the lanes' logic with release 1.0's cell list and the
rest of the design with the fractional cells, so that the one-cycle loop
keeps its margin, and to count what that costs.

Area-i's clock tree stage took 2,041 s at NUM_CORES=8 (release 1.0's took
1,073 s at NUM_CORES=7), most of it in the repair. After it, setup at the
flow's corners was -51.7 ps (TNS -1,147.6 ps) and hold +9.5 ps, with 2,523
hold buffers (257 um2) and 74 branch changes in the scan chains. The
ungated tree ended 0.8 ps before the gated branches, so no delay buffer was
taken out, and three SRAM clock buffers moved up one level. The cells then
held 14,884.4 um2 without taps.

Run area-j repeated area-i's placement with the first placement at 56.5%
in place of 54% (``FIRST_PLACEMENT`` in ``flow/floorplan.py``), which sizes
the core at 225.72 x 173.34 um, a die of 227.88 x 175.50 um (39,993 um2).
The lane strips' density and the repair on the placed copy gave:

============================  ========  ========
Figure                        area-i    area-j
============================  ========  ========
Core (um2)                    40,744.7  39,126.3
Cells at placement (um2)      14,118.7  14,177.5
Setup at SS, repaired copy    -61.4 ps  -41.4 ps
TNS at SS, repaired copy      -453.4    -84.8
Loop slack at SS, lane 0      +108.6    +98.6
Loop slack at SS, lane 1      +18.9     +2.8
============================  ========  ========

The smaller core places as well as the larger one, so the die goal can be
met by utilisation once the lanes' timing is restored; neither run was
routed, so congestion at 56.5% is not judged.

11. Lane mapping and the die
============================

Run area-j's clock tree stage and global route were carried on from its
placed database (``make grt`` at NUM_CORES=4). After the clock tree stage
setup at the flow's corners was -78.8 ps (TNS -1,755.6 ps) and hold
+8.6 ps; the stage took 2,293 s. Global routing at 56.5% left no overflow
on any layer (M2 41.2%, M3 38.3%, M4 23.6% of the resource, 24.9% in
all), so routing does not bound the die. Global route's repair stood at
-50 to -67 ps on the lanes' multiplier registers (``cross_*``) and the
forward model's ``part`` registers when the run was stopped.

Three ways of keeping the fractional cells out of the lanes' logic were
synthesised and placed at the same core as area-j (the first placement
raised to keep the core at 225.72 x 173.34 um where the netlist grew):

- lane-a: a second ABC call before the flow's own, on the cells whose
  source attribute names a lane source file (``flow/synth.tcl`` wrapping
  the flow's script), with release 1.0's cell list.
- lane-b: as lane-a, on the cells from ``lss_lane.sv`` only.
- lane-c: the two lane modules kept apart until mapping
  (``SYNTH_KEEP_MODULES``), mapped with release 1.0's cell list, and
  flattened after mapping, so that register names stay as in a flat run.
- nox: the whole design synthesised with release 1.0's cell list; the
  later stages' repair may still use the fractional cells.

The source attribute missed about half of the lanes' logic: in lane-a's
netlist 55 to 57% of the lanes' non-register cell area was still on
fractional cells (85% in area-j), 72 to 74% in lane-b's. Lane-c left
0.3 to 0.4% there.

The four netlists gave, against area-j (all fractional) at synthesis and on
the placed copy after the repair of ``make placed-timing`` (NUM_CORES=4):

==========================  ========  ========  ========  ========  ========
Figure                      area-j    lane-a    lane-b    lane-c    nox
==========================  ========  ========  ========  ========  ========
Cells at synthesis (um2)    12,275.3  12,931.6  12,505    13,510    14,501
Core (um2)                  39,126.3  39,126.3  39,126.3  41,378.0  43,041.9
Setup at SS before repair   -784.9    -810.4    -697.5    -367.8    -367.1
Setup at SS after repair    -41.4     -160.9    -128.3    -15.7     +1.0
Loop slack at SS, lane 0    +98.6     +254.1    +116.5    +146.0    +113.4
Loop slack at SS, lane 1    +2.8      +117.7    +7.4      +168.2    +86.3
==========================  ========  ========  ========  ========  ========

Lane-a's and lane-b's worst paths ran from a lane's control stage through
the part of the lane's update logic that was still mapped to fractional
cells and that the placer had put in the south band (``stage[141]`` to
``u_update.force_y[14]``, with about 300 ps of wire buffers). Lane-c's
lanes met timing with margin, and its misses moved to the forward model
(``u_forward.pair_near``), which is mapped to fractional cells as well.
Only the netlist without fractional cells met placed timing. The RTL
rewrites then save almost nothing: nox's 14,501 um2 against release 1.0's
14,434.7 um2 with the same cell list.

Global route at 56.5% (area-j) used a quarter of the routing resource, so
the die goal was sought by utilisation instead. Run nox62 placed nox's
netlist at 62% first placement (core 225.72 x 173.88 um, die 40,116 um2),
and run nox623 at 62.3% (core 225.72 x 173.34 um, die 227.88 x 175.50 um,
39,993 um2):

=============================  ========  ========
Figure                         nox       nox62
=============================  ========  ========
Core (um2)                     43,041.9  39,248.2
Cells at placement (um2)       not run   15,991.8
Setup at SS, repaired copy     +1.02     +0.14
Clock tree stage setup         -33.5     -3.8
Clock tree stage hold          -10.1     -0.3
Clock tree stage TNS           -110.7    -15.7
=============================  ========  ========

Global placement took 25 min 2 s and the clock tree stage 16 min 59 s for
nox62 at NUM_CORES=4 (release 1.0: 1,994 s and 1,073 s at NUM_CORES=7).
Both clock tree stages left hold misses on the divider's port registers
(``u_divider.amp_tdata``), which sit on the ungated tree's latest leaves
at the east edge, with the divider's gated leaves as their launch.

12. Run nox623 to GDS
=====================

Run nox623 is the flow of the commit that sets the first placement at
62.3%, built stage by stage at NUM_CORES=4 and ROUTE_CORES=12 (``make
place placed-timing``, then ``make gds``), with nox62's synthesis results
copied in, since the netlist is the same. Every stage ended without error,
and detailed routing ended with 0 violations.

==========================  ===================  ===================
Stage                       Release 1.0          nox623
                            (release-f, 7 / 12)  (4 / 12 threads)
==========================  ===================  ===================
Synthesis                   not read             177 s (nox62)
Global placement            1,994 s              1,358 s
Clock tree stage            1,073 s              1,147 s
Global route                2,712 s              2,523 s
Detailed route              4,928 s              4,266 s
==========================  ===================  ===================

Global route's pin access took 1,134 s of its stage. The placed
utilisation was 62.3%, 64.3% once routed (``make check-floorplan
CHECK_ARGS=--routed``, which passes with both lane strips and the register
strip in place). The final database holds 16,745.1 um2 of cells without
macros, of which 228.1 um2 are hold buffers (2,236) and 488.0 um2 clock
tree, against release 1.0's 17,010 um2 on a die of 45,868 um2.

The flow's final report does not print slack (``SKIP_REPORT_METRICS``),
so the final database was timed in a session of its own for each corner
with the functional SDC, propagated clocks and the flow's SPEF:

=============  ==========  ==========  ==========================================
Corner         Setup (ps)  Hold (ps)   Worst path
=============  ==========  ==========  ==========================================
SS             -14.4       +11.7       ``u_forward.blur_phase`` to ``pair_near[49]``
FF             +222.2      -6.1        ``scan_in[8]`` to ``u_axil_regs.cfg_phase_gain[8]``
=============  ==========  ==========  ==========================================

The SS setup TNS was -107.4 ps. The loop-slack stage passed: lane 0 and
lane 1 at +148.1 and +102.8 ps at SS, +481.7 and +470.3 ps at FF. Sign-off
was not run on this database. The ECO rounds repair what is left.

A partial sign-off run on nox623's database before the ECO rounds
(``signoff run --only`` with the layout, timing, deck and logic checks,
-j 4, lock not compared, bench, coverage, mutants, gatesim, rtl and the
project checks left out) gave:

=====================  ==========  ==============================================
Check                  Result      Figure
=====================  ==========  ==============================================
size, structure        pass        118,950 synthesised cells
equiv, crossings       pass
placement, grid        pass        die 39,993 um2, utilisation 64.3%
macros, lvs            pass
drc                    pass        0 violations in the deck's windows
power                  pass        89.3 mW at the workload (release 1.0 90.0)
ir                     pass        0.73% ``VDD``, 0.77% ``VSS`` (release 1.0 1.14%, 1.58%)
corners, parasitics    pass
sdc, constrained       pass
exceptions             pass
slack                  fail        setup -14.4 ps at SS (18 endpoints), hold -2.4 ps at FF (2)
electrical             fail        142 pins over the 288 ps slew at SS, worst 438 ps
clocks                 fail        port skew of ``clk`` 60.9 ps against 47.05 (4 of 299)
routing                pass        run again alone after the ECO route had stopped
goals                  error       the iteration goal needs the bench, not run
=====================  ==========  ==============================================

The slew misses are on the scan-enable tree in lane 0 (``clone*`` buffers
and the ``SE`` pins behind them) and a few placement buffers. The four
port registers over the skew limit hang on ungated leaves far from their
trunk buffer (``u_integrator.phase_tlast`` on ``clknet_leaf_73_clk_regs``,
95 um of wire from ``clkbuf_3_1_0_clk_regs``), as the divider's port
registers did in run nox. The rule check of ``routing`` first ran beside the ECO
round's detailed route, which held 35 GB, with the sign-off run's processes
set first in line for the kernel's out-of-memory killer, and was killed
(exit -9). Run again alone (``--only routing``), it passed 6 of 6 items. The power and
drop goals are met on this database; the die goal is met by the floorplan.

The first ECO round (``make eco NUM_CORES=4 ROUTE_CORES=10``) started at
-14.4 ps of setup and -5.6 ps of hold by its own reading of the flow's
SPEF. Its repair split three long wires, inserted 22 buffers for 31 slew
misses, repaired setup to +5.4 ps against its 5 ps margin and hold to its
10 ps margin with 267 hold buffers, and left 1,108 nets to route again.
Its detailed route stopped in the second optimisation iteration, with 166
violations left, on ``[ERROR DRT-1231] Pin
g_lane\[1\].u_lane.above_line\[646\]$_DFF_P_/SE does not have access
point``, the same stop as run eco-c of release 1.0 on another scan-enable
pin. The ECO script does not yet take out the wires of such a pin's net
and route again, so the round has no routed database, and the rounds after
it were not run.

With the retry in ``flow/eco_route.tcl``, the round's route was run again
from the same ECO database (the route, report and GDS steps of ``make
eco-run`` by hand, ROUTE_CORES=10). It stopped at the same pin in the
same iteration (175 violations left), and the script read the pin from
the log, took out the wires of its net (``net13733``) and started the
route again. That second attempt was still running when this record was
written; its result is not recorded here.

13. Causes of nox623's misses, and the edits after global route
==============================================================

The second attempt of nox623's first ECO route (section 12) was stopped
with its session and its result was not read. The rounds after it were not
run. The misses of the partial sign-off run (section 12) were traced on
nox623's databases as follows.

Slew. The global route stage repairs slew and capacitance first and setup
and hold after. Its timing repair cloned 13 buffers of the scan-enable tree
onto one net of lane 0, and nothing checked that net's rules again: a
report on the stage's own database (``5_1_grt.odb``, global-route
parasitics) read 139 pins over the SDC's 288 ps, against 142 in sign-off.
The clones were made by the stage, not by the ECO round.

Port skew. The four port registers over the limit of 47.05 ps hang on
leaves of ``clkbuf_3_1_0_clk_regs`` up to 95 um from that buffer. The
estimates of the tree's long wires fell short of the routed ones: on
``clkbuf_3_1_0_clk_regs``'s output net the routed wire was 32.6 fF against
an estimate of 21.4 fF, and the slew at the input of leaf buffer 73 rose
from 98 ps (estimate) to 187 ps (routed). Over clk's port registers, the
late arrival read with the placement estimate differed from the routed
one by a standard deviation of 8.8 ps, and with the global routes by 4.5
ps. Leaf 73 (``u_integrator.phase_tlast``) read +13 ps from the mean with
the placement estimate, +35 ps on the global routes and +60.9 ps in
sign-off. The global routes are the first reading near enough to act on,
so the move of such registers went from the clock tree stage to the end of
the global route stage.

``axil_clk`` against ``clk``. The chain of buffers at the ``axil_clk`` root
(``flow/post_cts.tcl``) matched the two trees by the placement estimate:
``axil_clk``'s mean arrival was 11.5 ps after ``clk``'s there, 8.8 ps after
it on the global routes, and 36.3 ps after it in ``make clock-report`` on
the routed database, against the report's 30 ps. The global routes'
reading falls short of the routed gap by 27.5 ps on this database, and
``flow/post_grt.tcl`` aims the gap on the global routes at 15.5 ps
before ``clk`` (12 ps, half a stage, above that offset). The offset was
measured on one database only.

The logic checks of sign-off ran on nox623's netlists (``signoff run
--only lock,design,bench,coverage,mutants,gatesim,rtl,faults``, from a
worktree outside the project's folder, so the lock reads not applicable):
design, bench (16 of 16), coverage, mutants, gatesim (24 of 24) and rtl (7
of 7) passed. faults ran 6 of 9; the other three ended in error because
their clean runs need the built views, the power workload and a clock
report that passes, none of which nox623 had.

``flow/post_grt.tcl`` was first run by hand on nox623's global-route
database (run p12a, NUM_CORES=4; its clock tree stage, run again, gave a
database equal to nox623's). It found 376 port registers and three leaf
nets with one more than 25 ps after the mean:

================  =========  ===============  ==============  ========
Leaf net          Registers  Before (ps)      After (ps)      Kept
================  =========  ===============  ==============  ========
leaf 73           1          +36.4            -33.7           yes
leaf 74           2          +36.3            -30.9           yes
leaf 75           n/a        +28.5            -41.4           undone
================  =========  ===============  ==============  ========

It then took one buffer out of the ``axil_clk`` root chain, which moved the
gap on the global routes from +8.7 to -16.2 ps. Its timing repair was
still running when that machine was stopped and replaced, and every
database of nox623 and p12a was lost with it. The first run of the stage
as part of the flow is run p13a (section 14).

14. Run p13a to GDS, with the edits after global route
=======================================================

Run p13a is ``make gds NUM_CORES=4 ROUTE_CORES=12`` of commit ``7bdd471``
on a new machine of the same kind, from an empty build folder. Its
synthesis gave 118,958 cells and its floorplan the die of nox623 (227.88 x
175.50 um, 39,993 um2); the clock tree stage ended at -2.4 ps of setup and
+8.5 ps of hold by its own estimate, as nox623's did. Every stage ended
without error, the global routes without overflow, and detailed routing
with 0 violations. The stages ran longer than nox623's on the earlier
machine, at the same thread counts:

==========================  ===================  ===================
Stage                       nox623 (s)           p13a (s)
==========================  ===================  ===================
Synthesis                   177 (nox62)          232 (Yosys step)
Global placement            1,358                1,821
Clock tree stage            1,147                1,295
Global route                2,523                3,900
  of which the new edits    none                 624
Detailed route              4,266                5,598
Final report and GDS        not read             440
==========================  ===================  ===================

Detailed routing held 38.3 GB at its peak with 12 threads, so nothing else
large can run beside it on this machine.

The edits after global route (``flow/post_grt.tcl``) printed:

- 376 port registers, three leaf nets with one more than 25 ps after the
  ``clk`` mean of 431.3 ps. All three moves were kept: leaf 73 (one
  register) from +36.4 to -10.4 ps, leaf 74 (two) from +36.3 to -6.8 ps,
  leaf 75 (one) from +28.5 to -17.2 ps. These differ from the hand run of
  section 13, which was read after other edits of the same session.
- ``axil_clk`` from +8.7 to -16.2 ps against ``clk`` on the global routes,
  with one chain buffer taken out (``axil_clk_match_1214003``).
- The timing repair that followed found 9 setup and 209 hold endpoints,
  and the design repair after it 4 slew misses; then 0 slew and 0
  capacitance violations, setup -9.4 ps and hold +8.9 ps on the global
  routes.

``make clock-report`` on the routed database (flow's SPEF) passed at both
corners: ``axil_clk`` +12.7 ps from ``clk`` at SS (limit 30, nox623
+36.3), so the routed gap was 28.9 ps above the global routes' reading,
against the 27.5 ps measured on nox623; SRAM clock pins within -45.8 ps of
their registers (limit 50, lane 1's mesh bank). Its latest port register is
``mesh_read_bank`` at ``scan_out[7]``, +43.4 ps from the mean.

A partial sign-off run on the routed database (``signoff run --only
parasitics,slack,clocks,electrical -D variant=base``, -j 10, lock not
compared) gave:

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
parasitics     pass
clocks         pass    16 of 16; port skew 43.4 ps (limit 47.05, nox623 60.9)
slack          fail    setup -26.3 ps at SS, 17 endpoints, -129 ps in all
                       (``u_forward.mode[3]`` to ``u_field_ram_odd`` address);
                       hold -3.5 ps at FF in both modes, 2 endpoints
                       (``phase_tlast`` to ``sent_count[1]`` scan input)
electrical     fail    8 pins over 288 ps at SS in both modes, worst
                       304.2 ps (``_171668_/A1``); nox623 had 142
=============  ======  ==================================================

The port skew and ``axil_clk`` misses of nox623 are gone and its slew
misses fell from 142 to 8, none of them on the scan-enable tree: they are
logic and placement-buffer pins, which the ECO round's design repair
serves. Setup, hold and the 8 slew pins are left to the ECO rounds, which
change no clock net, so the port skew stays at 43.4 ps, 3.6 ps inside its
limit. The other checks of sign-off were not run on this database.

Figure ``doc/figures/p13a-routed.png`` is ``make picture`` of this
database (18 cells, 0.01%, without a unit).

15. Run p13a's first ECO round
==============================

``make eco NUM_CORES=4 ROUTE_CORES=12`` on p13a's routed database started
at -26.3 ps of setup, -4.8 ps of hold and 8 slew misses by its own reading
of the flow's SPEF (TNS -129.0 ps). Its repair inserted 16 buffers in 25
nets over a slew limit, resized two cells, split two long wires
(``place12944/A``, 97 um from its driver, and ``place10326/A``, 79 um),
repaired setup to +6.5 ps against its margin of 5 ps (18 cells resized)
and hold to its 10 ps margin with 276 hold buffers, and left 922 nets to
route again. The repair took about 7 minutes and the detailed route about
48; the route ended with 0 violations after four optimisation iterations,
without the DRT-1231 stop that nox623's round met. The loop-slack stage
passed: lane 0 and lane 1 at +149.5 and +101.6 ps at SS, +477.9 and +473.7
ps at FF.

A partial sign-off run on the round's database (``signoff run --only
parasitics,slack,clocks,electrical -D variant=eco``, -j 12, lock not
compared) gave:

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
parasitics     pass
slack          fail    setup -8.8 ps at SS, 2 endpoints, -9.9 ps in all
                       (``u_forward.blur_phase`` to ``pair_near[32]``);
                       hold passes sign-off's 0 ps but not the
                       hand-off's +6 ps: +5.4 ps at FF in both modes
                       (``u_loader.flux_wr_data[48]`` to the flux
                       memory's ``wd_in[48]``, an SRAM pin, estimate),
                       +14.6 ps at TT, +24.2 ps at SS
clocks         pass    16 of 16
electrical     fail    2 pins over 288 ps at SS in both modes:
                       ``_177977_/B`` 298.0 ps and ``place12008/A``
                       294.2 ps
=============  ======  ==================================================

The hold figures were first read here from the head of each unsorted
report (+9.1 ps at FF); the figures above are the check's own. Both slew
pins were over the limit before the round, and its repair, which
reads the flow's SPEF, did not reach them. They are what the Vt-swap stage
after the second round is for; the second round repairs the setup that is
left and the hold under +6 ps. The second round (``make eco2``, hold
margin 11 ps) read setup -8.8 ps, hold +1.6 ps and 2 slew misses at its
start, by its own reading of the flow's SPEF; it was started after this
record and its result is not recorded here.
