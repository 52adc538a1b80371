==================================================
Relaxation and BUSY repairs, runs of 27 December
==================================================

1. RTL repairs
==============

Two defects of release 1.0's RTL were repaired together, so that the block
is laid out once.

The relaxation folded the mesh of high-contrast tiles at the reset gain.
The cell error saturates at 32 times the area of an undisplaced cell, so
the force term G F / 256 moved a vertex by several pixels in one update at
the edge of a highlight, where a cell is 2 pixels wide. On the reference
model, the highlight tile of the ``highlight`` case left 192 of 1,024 cells
with an area of zero or less, and its summed area error grew from
1,852,056 to 10,368,322 over the 16 iterations. The product G F is now
saturated to 16 bits before the division (specification, section 5.3;
design review, DR-26), which limits the force term of one update to an
eighth of a pixel. With the repair the same tile ends unfolded with an
area error of 1,741,385, and no tile of the 10,560 relaxations behind the
specification's gain table folded.

``STATUS.BUSY`` stayed high after a tile discarded on its own first beat
(a first beat with ``target_tlast``), because the loader raised the tile
start and the frame error in the same cycle and the sequencer gave the
start priority. The loader now sends the error of such a tile one cycle
after its start, through the error backlog that already counted a double
discard. An exhaustive check of every sequence of nine beats of five kinds
(none, first, first and last, middle, last) on a model of the framing
logic found a backlog of at most one and every discarded tile counted
once. That check is a scratch script and is not kept.

The following table gives the checks of the repaired RTL, each run on this
tree.

=================================  ===========================================
Check                              Result
=================================  ===========================================
Model tests                        34 pass; the new fold test fails 8 of its
                                   16 cases on the unrepaired model
Bench, regenerated vectors         16 of 16 items pass
Bench on the unrepaired RTL        framing fails (``STATUS`` reads
                                   00000102, expected 00000002), extremes
                                   fails on the ``highlight`` tile
Coverage                           100% of lines, 99.7% of branches
Mutants                            28 of 30, 16 of 20 in control logic; the
                                   six survivors of the release 1.1 RTL
=================================  ===========================================

2. Run p14a: the whole product in one stage
===========================================

The first form of the repair registered the saturated product one stage
after the force, in place of the two partial products of the gain. Its
netlist had 113,213 cells against 118,958 before the repair, and its
floorplan a die of 224.64 x 173.34 um. At placement the new stage missed
the period by far, and the repair of a placed copy
(``make placed-timing``) did not close it:

::

    placed, before repair
    worst slack max -452.84
    ...
    final |  0 |  2255 |  16 |  0 |  17 |  +0.0% | -277.175 | ... | 663 | g_lane\[1\].u_lane.u_update.force_term_y\[7\]$_DFF_P_/D

Synthesis maps the 18 x 9-bit product as a chain of adders, one for each
bit of the gain, and the saturation comes after it. The run was stopped in
its clock tree stage. The partial products stay in their stage, as
before, and the stage after sums them and saturates the sum ahead of the
three numerators. This adds a 27-bit adder and the saturation to that
stage, which before held a sum of three terms.

3. Run p14b
===========

Run p14b is ``make gds NUM_CORES=8 ROUTE_CORES=12`` of the repaired RTL,
with the functional constraints unchanged for the flow. Its netlist has
122,169 cells (chip area 23,035 um2 with the macros) and is about 1% larger
than the unrepaired one. At the first placement target of 62.3% the
floorplan gave a die of 227.88 x 176.58 um (40,239 um2), over the release
goal of 40,000 um2, so the target was raised to 63% and the die is
227.88 x 175.50 um (39,993 um2) again, with a first placement of 62.6%.

The placement was judged on a repaired copy (``make placed-timing``)
before the clock tree stage finished. Every lane path met, with loop slack
of +174.6 and +175.6 ps at SS, but 30 endpoints of the forward model's
splat shares missed, by up to 74.0 ps:

::

    placed, after repair
    worst slack max -74.01
    tns max -1441.42
    u_forward.share_upper[17]$_DFFE_PP_/D -74.01

The path runs from the FIFO read pointer through the four-entry head
multiplexer, whose select fans out to 46 bits, and the share's carry-save
tree to its adder. Run nox623's repaired placement met every path by
+0.31 ps, so this path has no margin in any placement. The clock tree
stage started its repair at -219.2 ps (459 endpoints) and ended at
-27.6 ps (20 endpoints, all shares), with hold at its 10 ps margin.

Run p14c, the same commit at NUM_CORES=4, was started beside p14b as a
second sample of the placement. Its clock tree repair read -155.8 to
-198.4 ps on the same share registers after 300 moves, as p14b's had, and
it was stopped there to leave the memory to p14b's detailed route. The
share paths are therefore not a matter of the thread count.

Global route ran its repair to -26.9 ps (90 endpoints), the setup repair
swapped 3,632 cells to a faster flavour, and the hold repair that followed
started from 1,000 endpoints and -67.7 ps on a scan path into
``u_forward.blur_write_addr[2]``. The edits after global route then moved
port registers of 29 leaf nets (p13a: 3) onto their own leaf buffers and
took two buffers out of the ``axil_clk`` root chain:

::

    post_grt: 29 port register groups moved, 0 undone
    post_grt: axil_clk mean arrival 9.0 ps after clk's
    post_grt: axil_clk_match_1116415 taken out, axil_clk mean arrival -14.8 ps after clk's
    post_grt: axil_clk_match_1016414 taken out, axil_clk mean arrival -39.2 ps after clk's
    post_grt: 3 slew and 0 capacitance violations after the repair
    worst slack max -17.5
    worst slack min 9.9

The flow's own reading on the global routes is therefore -17.5 ps of setup
and +9.9 ps of hold (p13a: -9.4 and +8.9), with no overflow.

Detailed route ended with 0 violations after 4,324 s at 12 threads (peak
38.4 GB), and the run reached GDS at 04:35 UTC, 3 h 37 min after its
floorplan. The stage times in seconds were: placement 1,480, clock tree
1,285, global route with its repairs and edits 4,771, detailed route 4,324
and the final report 503. The loop-slack stage passed (SS +150.66 and
+138.86 ps, FF +479.10 and +480.70 ps).

A partial sign-off run (``--only parasitics,slack,clocks,electrical``) on
the final database, before the ECO rounds, read:

::

    FAIL  slack        33 of 36 items passed
      fail setup/func/SS: -0.019859 ns, u_sequencer.ld_enable$_SDFF_PP1_/QN to
           u_flux_ram.u_macro/addr_in[2]; 7 of 46331 endpoints miss, by 0.03748 ns in all
      fail hold/func/FF: -0.003987 ns, u_loader.ld_tile_tag[7]$_DFFE_PP_/QN to
           u_sequencer.tile_tag[7]$_DFFE_PP_/D; 1 of 46329 endpoints miss
    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 21 pins over; worst _183958_/A1 0.3056 ns (at most 0.288)
      fail slew/func/FF: 5 pins over; worst clkbuf_leaf_190_gclk_forward/A 0.2974 ns

The functional mode now times ``scan_en`` (its effective SDC gives the
port a 50 ps input delay and no case analysis), and no ``scan_en`` path is
among the misses. Three of the pins over the slew limit at TT and FF are
inputs of leaf buffers of the forward model's gated clock, which the ECO
rounds' design repair does not reach, and which are left to the swap stage.
``doc/figures/p14b-routed.png`` shows the final database before the ECO
rounds (``make picture``). The forward model, orange, lies in two parts,
west of the south memories and in the north-east, which is where its
share paths run long.

4. ``scan_en`` at sign-off
==========================

With ``scan_en`` free in the functional mode at sign-off, the partial run
above also failed ``clocks``. The port-skew rule takes every register that
an input reaches as a port register, so all 15,020 scan flip-flops became
port registers of ``clk``:

::

    fail port_skew/func/SS/clk: 0.15207 ns (at most 0.04705),
         u_forward.blur_write_addr[4]$_DFFE_PP_/CLK at 0.496, mean 0.3439;
         340 of 15020 port registers over

The skew of the whole tree cannot meet the 47.05 ps of the port
registers. The functional mode therefore holds ``scan_en`` low at sign-off
again, and the shift mode times it in its place, at the tester's 2 ns of
the 5 ns period. There the port-skew bound is 250 ps, which the tree
meets over all 15,020 scan flip-flops (section 5). The views
check reads the functional SDC as the models were written, with
``scan_en`` free, so that it compares the ``scan_en`` arcs as well. The
50 ps functional budget of ``scan_en`` is the flow's and the models', and
is not judged by sign-off.

5. First ECO round
==================

``make eco NUM_CORES=8 ROUTE_CORES=12`` ran from 04:36 to 05:33 UTC. It
started from the flow's reading of -19.9 ps setup, -5.0 ps hold and 21
slew violations, inserted 32 buffers on 44 nets for slew, split 2 long
wires, repaired setup to +5.0 ps with 72 resized cells and 11 buffers, and
inserted 196 hold buffers. 1,272 nets were routed again with 0 violations
left after the fifth pass. Loop slack passed (SS +150.66 and +138.80 ps,
FF +479.10 and +480.65 ps).

A partial sign-off run on the round's database, with ``scan_en`` timed in
the shift mode, read:

::

    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 8 pins over; worst _185257_/C 0.2999 ns (at most 0.288),
           clkbuf_leaf_190_gclk_forward/A 0.2979 ns (at most 0.288)
      fail slew/func/FF: 3 pins over; worst clkbuf_leaf_190_gclk_forward/A 0.2961 ns
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed

The worst slack of each mode and corner, read from its path reports, is
given in the following table in ps.

=====  ======  ======  ======  ======
Mode   Check   SS      TT      FF
=====  ======  ======  ======  ======
func   setup   +1.8    +127.1  +173.9
func   hold    +28.3   +15.8   +7.6
shift  setup   +2054   +2204   +2280
shift  hold    +28.3   +15.8   +7.6
=====  ======  ======  ======  ======

Setup and hold therefore pass in both modes, with the hand-off's +6 ps of
hold kept at FF. The slew misses are two signal pins at SS (``_185257_/C``
299.9 ps, ``_219016_/B`` 290.9 ps), left to the second round's design
repair, and the inputs of six leaf buffers of the forward model's gated
clock at SS (three at TT and FF, up to 297.9 ps). Five of them hang on one
net, which runs 56 um from its ``BUFx12_ASAP7_75t_L`` driver
(``clkbuf_5_13_0_gclk_forward``) to the far part of the forward model. The clocks check passed 16 of 16 items. The port skew of ``clk`` is
42.5 ps at SS against 47.05 ps in the functional mode, over its 302 port
registers, and 151.9 ps against 250 ps in the shift mode, where ``scan_en``
makes all 15,020 scan flip-flops port registers. Clock slew is at most
41.6 ps at TT.

6. Second ECO round and swap stage
==================================

``make eco2 eco-swap NUM_CORES=8 ROUTE_CORES=12`` ran from 05:34 UTC. The
second round started from the flow's reading of +1.8 ps setup, +7.2 ps
hold and 8 slew violations, inserted one buffer on 15 nets, resized three
cells for setup and inserted 8 hold buffers (margin 11 ps). 1,410 nets were
routed again, with 0 violations after the sixth pass, and loop slack
passed (SS +150.68 and +138.73 ps, FF +479.11 and +480.62 ps). The round's
design repair, which judges wires by estimate, left the two signal pins
over the limit.

The swap stage then stopped at the second of the clock pins, whose driver
it had already swapped (``BUFx12_ASAP7_75t_SL`` has no twin of its own).
With the script mended to swap a shared driver once, it swapped
``_185256_`` (AO21x1), ``_219015_`` (NOR2x1) and
``clkbuf_5_13_0_gclk_forward`` (BUFx12) to their SLVT twins, which cleared
both signal pins and every clock pin at SS, but three leaf-buffer inputs
stay over the limit at FF, where the wire dominates:

::

    eco_swap: 3 drivers swapped, worst hold 9.419 ps
    Pin clkbuf_leaf_190_gclk_forward/A ^ (corner fast)  slew 295.06  Slack -7.06 (VIOLATED)
    Pin clkbuf_leaf_191_gclk_forward/A ^ (corner fast)  slew 294.61  Slack -6.61 (VIOLATED)
    Pin clkbuf_leaf_200_gclk_forward/A ^ (corner fast)  slew 293.19  Slack -5.19 (VIOLATED)

The stage writes no database when a pin is still over, so the second
round's database (``eco2``) is p14b's best. The clock net needs a buffer
near its far leaves, a change to the tree that an ECO round would then
have to repair around; it was not made in this session.

7. Sign-off of the second round's database
==========================================

Two partial sign-off runs ran on the second round's database (variant
``eco2``), one for the layout checks and one for timing and the electrical
rules. They read:

::

    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    figures: wire_length_um=7.3741e+05 power_mw=90.24
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 8 pins over; worst _185257_/C 0.2999 ns (at most 0.288)
      fail slew/func/FF: 5 pins over; worst clkbuf_leaf_190_gclk_forward/A 0.2965 ns

The port skew of ``clk`` is 42.6 ps at SS against 47.05 ps, and 151.8 ps
against 250 ps over the 15,020 port registers of the shift mode. The
static drop is 0.69% on ``VDD`` and 0.80% on ``VSS``. The workload
power of 90.24 mW is 0.2 mW over the release goal of 90.04 mW. The worst
slack of each mode and corner, from the path reports, is given in the
following table in ps.

=====  ======  ======  ======  ======
Mode   Check   SS      TT      FF
=====  ======  ======  ======  ======
func   setup   +5.2    +126.1  +173.9
func   hold    +30.6   +16.6   +9.4
shift  setup   +2054   +2204   +2280
shift  hold    +30.6   +16.6   +9.4
=====  ======  ======  ======  ======

A third partial run (``--only
lock,design,bench,gatesim,size,equiv,rtl,structure,crossings``) on the same
database passed every check but ``crossings``:

::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  crossings    4 of 5 items passed
      fail unlisted/shift: 2 crossings with no [[crossing]] entry: axil_rst_n
           (asynchronous) to u_axil_rst_sync.rst_meta (clk), rst_n (asynchronous)
           to u_rst_sync.rst_meta (clk)

With ``scan_en`` held at 1 the synchronisers' first stages took their scan
input in the shift mode, so the reset pins crossed nowhere there. With
``scan_en`` timed, their functional inputs are live in that mode as well,
and the reset crossing got an entry of its own for the shift mode. The
crossings check then passed 6 of 6 items on the same database.

Coverage, mutants, the goals, the faults and the views check did not run
on p14b, and the database with the swapped drivers was not written, since
the swap stage stopped.

8. Clock split, swap stage and third round
==========================================

The three leaf-buffer inputs that the swap stage could not clear hang on
``clknet_5_13_0_gclk_forward``. Its driver, a level-5 BUFx12 at (62.4,
62.8) um in the channel left of the even field memory, fed ten leaf
buffers in the channels at x = 84 to 89 um and 113 to 118 um, between and
beside the two field memories, and one load beside itself. The memories
block M1 to M4, so the route went round their tops at y = 110 um, about
200 um of wire. The driver's output read 43 ps and the leaves 281 to 298
ps, 95 ps of wire delay, so no driver could mend it.

A stage after the second round, ``make eco-clock NUM_CORES=8
ROUTE_CORES=12`` (``flow/eco_clock.tcl``, variant ``eco2c``), gives the
loads of a clock net that read over 270 ps one clock buffer, placed at the
load nearest the others. It ran from 08:24 to 09:20 UTC:

::

    eco_clock: 10 loads of clknet_5_13_0_gclk_forward moved to eco_clock_122749 on eco_clock_net_122748 at (87.08, 67.09) um
    eco_clock: eco_clock_122749 legalised at (87.10, 67.23) um
    eco_clock: 2 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The first attempt stopped after the split, because ``insert_buffer``
appends a number to the net name that it is given. The stage now finds the
new net from a moved load. The detailed route took 30 min 53 s at 12
threads (38.4 GB peak).

``make eco-swap eco3 NUM_CORES=8 ROUTE_CORES=12`` then ran the swap
stage, the third round and its swap stage on that database. The swap stage
swapped ``_185256_`` (AO21x1) and ``_219015_`` (NOR2x1) to SLVT, and no
clock pin was over the limit. The third round found nothing to repair and
kept its starting database, and so did its swap stage:

::

    eco_swap: 2 drivers swapped, worst hold 9.419 ps
    eco: start setup 6.9 ps, hold 9.1 ps, 0 slew and 0 capacitance violations
    eco: nothing to repair, the round keeps its starting database
    eco_swap: nothing to swap, the stage keeps its starting database

9. Power stage
==============

A partial sign-off run (``--only lock,design,gatesim,power``) on the
database of the last swap stage (``eco5``) read 90.219 mW at the workload,
0.18 mW over the release goal of 90.04 mW. A last stage, ``make
eco-power`` (``flow/eco_power.tcl``, variant ``eco6``), swaps every SLVT
logic cell off the clock network whose worst setup slack at SS is over 40
ps to its LVT twin. It then puts back the swaps on every path that falls
under the starting worst slack, fifty paths at a time, and the drivers of
any new slew or capacitance miss. Nothing is routed again.

::

    eco_power: start setup 6.9 ps, hold 9.4 ps, 0 pins over a limit
    eco_power: 3421 SLVT cells to LVT, 1030 kept on clock nets, 7586 kept at 40 ps of slack or less
    eco_power: setup -70.4 ps, hold 9.4 ps after the swaps
    eco_power: 548 swaps put back, 2873 kept; setup 6.9 ps, hold 9.4 ps, 0 pins over a limit

The count of cells kept at low slack includes the SLVT fillers and decaps,
which have no output. A first attempt found no swapped cell on the -70.4
ps path (a forward model path of sixteen swapped cells into
``u_field_ram_even``'s write data) because it looked the cells up through
``sta::sta_to_db_pin``; the stage now takes the instance from the pin's
name. Reading the SPEF again after the swaps did not change the slack, so
the swaps keep the extracted parasitics. The power moved as follows, both
from partial sign-off runs at TT.

======================  ========  ========
Figure (mW)             ``eco5``  ``eco6``
======================  ========  ========
Total                   90.219    90.159
Combinational           6.416     6.355
Leakage                 1.249     1.223
Internal                40.618    40.587
Sequential              11.151    11.151
Clock                   8.630     8.630
Macros                  64.023    64.023
======================  ========  ========

The goal is still missed by 0.12 mW, and ``signoff/pending`` lists it. The
decaps and fillers have no Liberty model, so they add nothing to the
figure, and every SLVT logic cell that remains had 40 ps of setup slack or
less, or was put back.

10. Complete sign-off of the final database
===========================================

The final database is the power stage's (variant ``eco6``). ``make
views`` and ``make own-checks`` ran on it first, and then ``signoff run
signoff/tulameen_lss.toml -D work=build/flow -D variant=eco6 --record -j 8
--out build/signoff/full`` from 11:07 to about 12:20 UTC, with the lock
compared and p14b's views committed in ``release/``. A first start
without ``--record`` was stopped after a minute, since its record check
would have compared the figures with release-f's. The run ended:

::

    PASS  rebuilt      5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       9 of 9 items passed
    OPEN  goals        5 of 6 items passed
          fail power_mw: 90.159 (at most 90.04) [open: ...]
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tulameen_lss (not signed off): 29 passed; open: goals;
          not applicable: frozen, antenna, levels, record

The worst slack of each mode and corner is given in the following table in
ps.

=====  ======  ======  ======  ======
Mode   Check   SS      TT      FF
=====  ======  ======  ======  ======
func   setup   +6.9    +142.3  +202.8
func   hold    +30.6   +16.6   +9.4
shift  setup   +2054   +2203   +2280
shift  hold    +30.6   +16.6   +9.4
=====  ======  ======  ======  ======

The worst setup path at SS is inside lane 0's update pipeline
(``stage[86]`` to ``diagonal_1x[16]``), and the worst hold path at FF a
scan path in lane 1 (``above_line[108]`` to the scan input of
``current_line[313]``). The port skew of ``clk`` is 43.6 ps at SS against
47.05 ps, and 141.2 ps against 250 ps over the 15,020 port registers of
the shift mode. The worst pin slew is 288.0 ps at SS (``_166801_/A1``)
against 288 ps, and the worst output load 15.97 fF against 23.04 fF. The
static drop is 0.69% on ``VDD`` and 0.80% on ``VSS``. Coverage is 100% of
lines and 99.7% of branches. The mutant check caught 28 of 30 and 16 of
20, with survivors 22, 25, 99, 104, 106 and 109.

The own checks all passed on the same database: utilisation 66.3% with
lane strips at 62.2% and 63.0%, 16 chains of 947 to 948 flip-flops flushed
without a mismatch, SRAM clock pins within +43.8 ps of their registers at
SS, ``axil_clk`` -15.3 ps from ``clk`` at SS, SLVT 2.59% of the logic cells
by count and 2.23% by area, the reset X-check, and a drop of 0.69% and
0.79% by ``make power-ir`` (cells 23.1 mW at the tile window, SRAM macros
40 mW at the specification's figures, both estimates).

``make views-check views-check-fault`` then ran on the views of the same
database with the run's parasitics. The setup and hold arcs, ``scan_en``'s
eight among them, equal the block's own timing (1,162 values a corner,
worst difference 0.000 ps), but 18 clock-to-output values of five
``scan_out`` ports read early beyond the tolerance of 5 ps, so the check
fails:

::

    ss  clock to output  worst difference  -10.849 ps  (scan_out[4] from clk rise, data fall)
    ff  clock to output  worst difference  -12.638 ps  (scan_out[4] from clk rise, data fall)
    views-check: FAILED, 18 differences

On release-f the same comparison read at most 4.4 ps on long ``scan_out``
nets. The fault run of the check, which must reject exactly one edited
arc, then fails as well, since it rejects the 18 values too. The
integration notes (section 7.3) give the chip a 13 ps addition on
``scan_out``'s clock-to-output, and the tolerance was not changed. The
output buffers of the ``scan_out`` ports stand beside the last flip-flops
of their chains, not at the ports: read from the final database,
``scan_out_buffer_0`` to ``_7`` (BUFx2) lie 100 to 155 um from their pins
on the north edge, with 100 to 155 um of wire each (133 um for
``scan_out[4]``). Placing those buffers at the ports would shorten the
wire that the models lump; it was not done.

The power goal of the release is missed by 0.12 mW and is the only open
item of the sign-off run. The views check fails as above. The release
build from a clean checkout did not run.

11. Port buffers, tried after the sign-off run
==============================================

A stage outside ``make signoff``, ``make eco-ports NUM_CORES=8
ROUTE_CORES=12`` (``flow/eco_ports.tcl``, variant ``eco7``), gives every
output whose driver lies more than 40 um from its pin a BUFx4f at the pin,
1.5 um inside the core. It ran on the final database from 12:02 to 12:53
UTC. It found seven ``scan_out`` ports (0 to 5 and 7, the five of section
10 among them) and ``phase_tuser[0]``, routed 16 nets again with 0 violations (28 min 8 s of
detailed route) and met loop slack.

A partial sign-off run (``--only
lock,design,parasitics,slack,clocks,electrical,routing,drc``) passed every
check it ran: setup +7.1 ps at SS, hold +9.4 ps at FF, port skew of
``clk`` 43.2 ps against 47.05, worst pin slew 287.5 ps against 288. The
views of ``eco7``, built into ``build/views-eco7``, passed the views check
against that run's parasitics, and its fault run rejected the edited arc
and only that arc:

::

    ss  clock to output  worst difference   -2.992 ps  (amp_tuser[7] from clk rise, data rise)
    ff  clock to output  worst difference   -2.811 ps  (amp_tuser[7] from clk rise, data rise)
    views-check: port timing of both models matches the block
    views_fault: the check rejected the edited arc, and only that arc

The stage is not in ``make signoff``, and ``eco7`` has had no complete
sign-off run, own checks or power figure, so the released views and the
figures of section 10 remain those of ``eco6``.

12. Flip-flop stage and the complete sign-off of its database
=============================================================

Of the 90.16 mW of section 10, the SRAM macros take 64.0 mW, the
flip-flops 11.2 mW, the clock tree 8.6 mW and the logic 6.4 mW. Nearly all
of the flip-flops' share is internal energy at the clock pin, spent on
every edge. The kit's Liberty tables at their middle entries give the RVT
SDFHx1 3% less clock-pin capacitance, 25 ps more clock-to-output and 12 ps
more setup at SS than the LVT one, and 9 ps more clock-to-output at FF,
with the same footprint. A ``report_power`` session on the port-buffer
stage's database (``eco7``) with the sign-off's activity of section 10, a
scratch script that is not kept, read 0.40 mW less for the standard cells
with every LVT scan flip-flop swapped to RVT.

A new last stage, ``make eco-flops NUM_CORES=8`` (``flow/eco_flops.tcl``,
variant ``eco8``), runs on ``eco7``. It gives every LVT scan flip-flop
whose worst setup slack at SS at each data, scan and enable input and at
its output is over 40 ps its RVT twin, keeps the port registers, and puts
back swaps on any setup or hold path that falls under its starting worst
slack. Nothing is routed again. Three starts stopped on script errors: the
session has no ``all_fanout``, so the port registers are now found by
walking the netlist; the swapped cells were looked up by names without the
escapes that the database keeps, so the stage found no swapped cell on the
-15.6 ps path; and a path with no swapped cell read 6.84 ps against the
starting 7.07 ps, from the lighter clock leaves, so a move of up to 0.5 ps
there is now accepted. The fourth start ran from about 14:36 to 14:51 UTC:

::

    eco_flops: start setup 7.1 ps, hold 9.4 ps, 0 pins over a limit
    eco_flops: 356 port registers keep their flavour
    eco_flops: 13930 LVT scan flip-flops to RVT, 355 port registers kept, 713 kept at 40 ps of slack or less
    eco_flops: setup -15.6 ps, hold 10.0 ps after the swaps
    eco_flops: 37 swaps put back, 13893 kept; setup 6.8 ps, hold 10.0 ps, 0 pins over a limit

A partial sign-off run (``--only
lock,design,parasitics,slack,clocks,electrical,routing,drc``, into
``build/signoff/eco8-part``) passed every check it ran, and the views of
``eco8`` passed the views check against its parasitics, with its fault
run. The views were then committed in ``release/`` (only the two Liberty
models changed), and the power goal's row taken off ``signoff/pending``,
since the estimate above put the figure 0.32 mW under the power stage's.

``make own-checks`` passed on ``eco8``: utilisation 66.3%, 16 chains of
947 to 948 flip-flops flushed without a mismatch, SRAM clock pins within
+43.8 ps of their registers at SS, ``axil_clk`` -15.3 ps from ``clk`` at
SS, SLVT 2.59% of the logic cells by count and 2.23% by area (RVT 10.41%
by count), the reset X-check, and a drop of 0.69% and 0.79% by ``make
power-ir``.

``signoff run signoff/tulameen_lss.toml -D work=build/flow -D variant=eco8
--record -j 8 --out build/signoff/full`` then ran from 15:20 to 15:57 UTC,
with the lock compared:

::

    PASS  rebuilt      5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       9 of 9 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tulameen_lss: 30 passed; not applicable: frozen, antenna, levels, record

The worst slack of each mode and corner is given in the following table in
ps.

=====  ======  ======  ======  ======
Mode   Check   SS      TT      FF
=====  ======  ======  ======  ======
func   setup   +6.8    +142.9  +204.2
func   hold    +30.8   +18.6   +10.0
shift  setup   +2043   +2197   +2272
shift  hold    +30.8   +18.6   +10.0
=====  ======  ======  ======  ======

The worst setup path at SS is the one of section 10 (lane 0's
``stage[86]`` to ``diagonal_1x[16]``), and the worst hold path at FF a
scan path in the integrator (``phase_tdata[10]`` to the scan input of
``phase_tdata[15]``). The port skew of ``clk`` is 43.4 ps at SS against
47.05 ps, and 141.0 ps against 250 ps over the 15,020 port registers of
the shift mode. The worst pin slew is 287.5 ps at SS (``_166801_/A1``)
against 288 ps. The static drop is 0.69% on ``VDD`` and 0.80% on ``VSS``.
Coverage, mutants and faults are as in section 10. The power moved as
follows, both from complete sign-off runs at TT.

======================  ========  ========
Figure (mW)             ``eco6``  ``eco8``
======================  ========  ========
Total                   90.159    89.768
Sequential              11.151    10.797
Clock                   8.630     8.590
Combinational           6.355     6.358
Leakage                 1.223     1.188
Internal                40.587    40.295
Macros                  64.023    64.023
======================  ========  ========

``make views-check views-check-fault`` then ran on the committed views with
this run's parasitics. The setup and hold arcs equal the block's own
timing (1,162 values a corner), the clock-to-output values lie within
3.0 ps, and the fault run rejected the edited arc and only that arc:

::

    ss  clock to output  worst difference   -2.992 ps  (amp_tuser[7] from clk rise, data rise)
    ff  clock to output  worst difference   -2.811 ps  (amp_tuser[7] from clk rise, data rise)
    views-check: port timing of both models matches the block
    views_fault: the check rejected the edited arc, and only that arc

The final database of release 1.1 is therefore ``eco8``, and its complete
sign-off run ends SIGNOFF PASS with an empty pending list. Its stages ran
by name on databases of earlier sessions, not as one ``make signoff`` from
a clean checkout, which has not run for release 1.1.

``signoff run signoff/tulameen_lss.toml -D work=build/flow -D
variant=eco8 --release -j 8 --out build/signoff/release`` then ran on the
same database from 16:03 to 16:32 UTC, in the main checkout at commit
``2b296da`` (the commits made during it changed only the README). It
compared the figures with the ``runs/signoff.csv`` of the run above and
ended:

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS tulameen_lss: 31 passed; not applicable: frozen, antenna, levels

13. Rebuild of p14b's flow from a clean checkout
================================================

A clean checkout of ``45806cd`` (a worktree of its own, its ``build`` a
link to an empty folder under ``/var/cache``) ran ``make grt NUM_CORES=8
ROUTE_CORES=12`` from 16:39 to 18:01 UTC, with nothing else running. Its
databases were compared by SHA-256 with p14b's of the same name:

==============================  ==========================================
Database                        Against p14b's
==============================  ==========================================
``1_2_yosys.v``, ``1_synth``    equal
floorplan, ``3_1`` to ``3_5``   equal
``4_1_cts``, ``4_cts``          equal
``5_1_grt_pre_hook``            files differ
``5_1_grt``                     files differ; its DEF and route guides
                                (``write_def``, ``write_guides``) equal
                                p14b's byte for byte
==============================  ==========================================

The global route stage's log equals p14b's except for the run times. What
differs in the two database files, when their DEF and guides are the same,
was not found.

``make gds NUM_CORES=8 ROUTE_CORES=12`` then ran on in the same checkout
from 18:08 to 19:04 UTC. Detailed route passed through the same violation
counts as p14b's (28,749, 3,321, 1,938, 42, 11, 8, 8, 0) and ended with 0
violations in about 35 minutes (p14b's took 72 minutes; the cause of
the difference was not looked into). Against p14b's base variant:

==============================  ==========================================
Result                          Against p14b's
==============================  ==========================================
``6_final.def``, ``6_final.v``  equal
``6_final.spef``                equal but for its ``*DATE`` line
``6_final.gds``                 equal with the dates of its library and
                                structure records set to zero
``6_loop_slack.rpt``            equal
``5_2_route`` to ``6_final``    files differ, as for ``5_1_grt``
database files
==============================  ==========================================

So the committed flow rebuilds p14b's routed layout from a clean checkout
at these thread counts. The ECO stages, views and sign-off of that rebuild
were not run, so release 1.1 has still not been built by one ``make
signoff`` from a clean checkout.
