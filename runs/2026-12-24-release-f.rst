==================================
Run release-f of 24 December 2026
==================================

1. Run
======

Run release-f is the release build: ``make signoff NUM_CORES=7
ROUTE_CORES=12`` in a clean clone of commit ``b60599d``, with an empty build
folder, started 24 December 2026 at 15:06 UTC. It runs the whole chain of
the committed Makefile: synthesis, floorplan, placement, clock trees,
global and detailed routing, GDS, the three ECO rounds with their two swap
stages (final variant ``eco5``), the hand-off views, the own checks, the
complete sign-off run and the views check.

The end of a session stopped the run once, in the third ECO round's
detailed route; the remaining targets then ran by name in the same
checkout and build folder (section 4). Its final database (``eco5``) ends
SIGNOFF PASS in the complete sign-off run with the lock compared (section
6), and ``signoff run --release`` ends SIGNOFF PASS (section 8). It is
version 1.0.

========================  ==================================================
Item                      Value
========================  ==================================================
Checkout                  ``b60599d``, clean clone, started 15:06 UTC
Thread counts             7, and 12 for detailed routing and the ECO rounds;
                          8 for the sign-off run, 6 for ``--release``
Run time                  synthesis to the first ECO round 15:06 to 18:34
                          UTC; ECO rounds and swap stages 18:34 to 22:40
                          and 23:33 to 01:13 UTC; views and own checks to
                          01:54; sign-off run 01:54 to 03:02;
                          ``--release`` 03:02 to 04:28 UTC
Release commits           ``1d5c6ca`` (views), ``3bce315``
                          (``runs/signoff.csv``)
Earlier run with the      release-c (``make signoff`` at the same thread
same stages before the    counts in a clean checkout of ``6510ac1``); no
ECO                       input of synthesis to detailed routing changed
                          between the two commits
========================  ==================================================

2. Repeatability
================

Each database that release-f had written by the commit was compared by
SHA-256 with the database of the same name from release-c's build:

============================  ======================  ==========
Database                      release-f               release-c
============================  ======================  ==========
``1_2_yosys.v``               ``7d034b861045c9db``    equal
``2_4_floorplan_pdn.odb``     ``a613c735f53b63d5``    equal
``3_3_place_gp.odb``          ``f830a6b1b6171585``    equal
``3_5_place_dp.odb``          ``92cb95bddfa2e5b1``    equal
``4_1_cts.odb``               ``8b6aae10d8e4d6ef``    equal
``5_1_grt.odb``               ``f6877e03667efacd``    differs
``5_2_route.odb``             ``9f31f1c2472702c0``    equal
``6_final.odb``               ``be9b31f47a81884f``    equal
``6_final.def``               ``3884bb563e238526``    equal
``6_final.v``                 ``3f26b0328f64e61d``    equal
============================  ======================  ==========

(first 16 hexadecimal digits.) The flow repeats exactly at these thread
counts from synthesis through the clock trees. The global-route databases
are of equal size and differ in 4 of 122,031,063 bytes, where two object
numbers of one list stand in the other order in each of two places; the
stage's log is the same line for line but for run times (repair counts,
slacks and overflow alike). Detailed routing gave the same violation
count at every iteration, and the routed and final databases, DEF and
netlist equal release-c's bit for bit: release-f's routed database is
release-c's, built again from a clean checkout (detailed route 18:18 UTC). The ECO rounds of release-f
run the current ECO script (SPEF read before the SDC, capacitance pass, no
gate cloning) from the first round on, which release-c, release-d and
release-e did not, so its final database is expected to differ from
release-e's.

3. ECO rounds
=============

The first round (``make eco`` inside ``make signoff``) ran ``flow/eco.tcl``
on the routed database with the flow's own SPEF read before the SDC, from
18:34 to 19:58 UTC. Its log gives:

=======================================  ============================================
Step                                     Round one
=======================================  ============================================
Start: setup, hold (flow's corners)      -5.2 ps (TNS -5.2 ps), -14.6 ps
``axil_clk`` root stages                 one removed (arrival 14.1 ps after ``clk``
                                         on average, -10.3 ps after)
Trunk registers                          one moved to a leaf buffer
Design repair                            27 slew found, 5 cells resized
Setup repair, margin 5 ps                132 endpoints, 4 buffers, 87 cells
                                         resized (60 by Vt)
Hold repair, margin 10 ps                580 endpoints, 310 buffers (RSZ-0064:
                                         not all within the margin), then 5
                                         buffers in front of data pins (580
                                         and 5 by comparing the databases)
Capacitance pass                         ``_160711_/Y`` at 25.36 fF against
                                         23.04 fF, its net taken over by
                                         ``eco_cap_1``
Nets routed again                        1,423
Detailed route                           0 violations
Loop slack (flow's SPEF)                 SS +153.99 and +147.89 ps, FF +500.44
                                         and +502.39 ps: pass
=======================================  ============================================

The second round read the first round's routed database with its own SPEF
at the start: setup -10.5 ps (TNS -62.1 ps) and hold -5.0 ps at the flow's
corners, against +0.2 ps and -4.5 ps when release-d's second round read
the same kind of database with the SDC before the SPEF. The endpoints of
this round's setup misses were not read; the order of the two files moved
port paths by that much on release-d (record of run release-e, section 2).
The round ran from 19:58 to 21:17 UTC:

=======================================  ============================================
Step                                     Round two
=======================================  ============================================
Design repair                            6 slew found
Setup repair, margin 5 ps                12 endpoints, 10 cells resized (5 by Vt)
Hold repair, margin 11 ps                869 endpoints, 320 buffers (861 by
                                         comparing the databases)
Long wires                               two split (270.8 and 291.0 ps at the
                                         load, 99 and 103 um from the driver)
Nets routed again                        1,741
Detailed route                           0 violations
Loop slack (flow's SPEF)                 SS +153.56 and +147.88 ps, FF +500.16
                                         and +502.38 ps: pass
=======================================  ============================================

The swap stage (``eco3``, 21:17 to 21:40 UTC) read one pin over the
288 ps limit at the slow corner, ``_207513_/B`` at 298.68 ps, and gave its
driver ``u_forward.sum_tag[2]`` the SLVT twin of its scan flip-flop; the
flow's worst hold stayed +9.503 ps, and loop slack was unchanged (pass).
The third round (``eco4``, first started at 21:40 UTC) read the swap
stage's database with its SPEF at setup +7.0 ps (TNS 0) and hold +10.4 ps at
the flow's corners; it found 3 slew pins and 26 hold endpoints under its
11 ps margin, inserted 5 hold buffers (22 by comparing the databases)
and routed 44 nets again. The end of
the session stopped that attempt in its detailed route (22:40 UTC, 64
violations at 80% of the first optimisation pass). ``make eco3 NUM_CORES=7
ROUTE_CORES=12`` then ran in the same checkout from 23:33 UTC; it ran the
third round again from the swap stage's unchanged database, and the last
swap stage after it:

=======================================  ============================================
Step                                     Round three, second attempt
=======================================  ============================================
Start: setup, hold (flow's corners)      +7.0 ps (TNS 0), +10.4 ps, as the first
                                         attempt read
Root stages, SRAM clocks, trunk          none changed (``axil_clk`` -8.8 ps from
registers                                ``clk``)
Design repair                            3 slew found, none repaired
Setup repair, margin 5 ps                no setup miss
Hold repair, margin 11 ps                26 endpoints, 5 buffers
Nets routed again                        44
Detailed route                           78 violations after the first pass, 0
                                         after the sixth (42 minutes)
Loop slack (flow's SPEF)                 SS +153.53 and +147.87 ps, FF +500.15
                                         and +502.37 ps: pass
Minutes                                  78 (23:33 to 00:51 UTC), with the final
                                         report, GDS and loop slack
=======================================  ============================================

The repair counts of both attempts are the same. The last swap stage
(``eco5``, 00:51 to 01:13 UTC) found no pin over a limit and swapped
nothing; its loop-slack step passed with the figures above, and its
database is the run's final one:

.. code-block:: text

   eco_swap: worst hold before 9.269 ps
   eco_swap: 0 drivers swapped, worst hold 9.269 ps

4. Remaining targets
====================

The session's end stopped ``make signoff`` in the third round's detailed
route. The ECO targets of the Makefile are phony, so ``make signoff``
started again would have run every ECO round again. The remaining targets
were therefore run by name in the same checkout, at the same thread
counts and in the order of the ``signoff`` target:

==============================================  ==========================
Target                                          Time (25 December, UTC)
==============================================  ==========================
``make eco3 NUM_CORES=7 ROUTE_CORES=12``        23:33 (24th) to 01:13
``make views NUM_CORES=7``                      01:14 to 01:25
``make own-checks NUM_CORES=7``, beside it      01:14 to 01:54, exit 0
``make release-views``                          01:54, into the main checkout
==============================================  ==========================

The ``signoff-run`` target of that checkout was not run. It compares the
committed views in ``release/`` and the figures in ``runs/signoff.csv``,
which at ``b60599d`` are release-e's, so its ``rebuilt`` check would fail
on both Liberty models, which differ from release-e's. In its place, the
views were committed (``1d5c6ca``, which differs from ``b60599d`` only in
``release/`` and in records), and the complete sign-off run with
``--record`` ran from a checkout of that commit whose build folder is
release-f's (section 6); ``--release`` ran from a checkout of the commit
that records its ``runs/signoff.csv`` (section 8). No input of any flow
stage differs between ``b60599d`` and those commits. The views check ran
after the sign-off run, as the ``signoff`` target orders it (section 8).

5. Own checks and views
=======================

``make own-checks NUM_CORES=7`` passed every check on the final database
(``eco5``):

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Utilisation, routed                    57.1% (at least 56%)
Lane strips                            63.6% and 62.9% (at most 70%)
Scan chains                            16, of 984 to 985 flip-flops
SRAM clock pins against their          +36.3 ps at SS, +26.6 ps at FF
registers                              (``u_target_ram_odd``; at most 50)
``axil_clk`` against ``clk``           -4.7 ps at SS, +2.4 ps at FF (at most 30)
SLVT share                             0.71% of logic cells by count, 0.54% by
                                       area (at most 25%)
Scan flush                             15,750 flip-flops in 16 chains, 3,978
                                       shift cycles, no mismatch
Reset X-check                          pass
Power at the workload, TT              62.8 mW, of which 40.0 mW SRAMs at the
                                       specification's figures (estimate)
Static drop                            1.08% ``VDD`` (7.59 mV), 1.54% ``VSS``
                                       (10.80 mV) (estimates)
=====================================  ==============================================

The clock report at SS gives a ``clk`` tree of 1,594 buffers over 15,618
sinks and 8 SRAMs, with insertion 312.1 to 396.9 ps (mean 352.0 ps), and
the 949 ``clk`` port registers within 315.4 to 370.1 ps.

``make views`` wrote the views from ``eco5``. The abstract and both SDCs
are byte for byte release-e's (and the abstract release-c's), since no
ECO round moves a pin or a strap; the Liberty models differ. ``make
release-views`` listed the files that are not committed:

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
``tulameen_lss.gds``        152,268,072  c7a56a4730acdfecc82535bca4c036fa6a8ed9bed6cad051dafc39c4ddecd7be
``tulameen_lss.v``          15,080,236   86daaa63d4b04bb4d26205ad47d0fc0ada0cd384e529040842766a2f862132d5
``tulameen_lss_ss.spef``    178,547,026  8fbae256fd94fa8a3dfc671c26071303c6fcd8bc478cd70dff4793968055c265
``tulameen_lss_ff.spef``    178,547,026  8fbae256fd94fa8a3dfc671c26071303c6fcd8bc478cd70dff4793968055c265
==========================  ===========  ================================================================

The SS and FF parasitics are one extraction, since the kit's rules hold
one RC corner.

``make picture`` drew the final database (``doc/figures/routed.png``):
130,429 cells, of which 15,694 carry their unit in their name and 18 (0.01%)
left without a unit.

6. Sign-off
===========

``signoff run signoff/tulameen_lss.toml -D work=build/flow -D
variant=eco5 --record -j 8 --out build/signoff/full`` ran from a checkout of
``1d5c6ca`` (the views of section 5 committed) beside the specification's
lock, with release-f's build folder, from 01:54 to 03:02 UTC on 25
December, exit 0. It ended SIGNOFF PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  coverage     4 of 4 items passed, 188 s
   PASS  crossings    3 of 3 items passed, 262 s
   PASS  macros       11 of 11 items passed, 560 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  parasitics   3 of 3 items passed, 805 s
   PASS  electrical   13 of 13 items passed, 805 s
   PASS  slack        36 of 36 items passed, 815 s
   PASS  corners      11 of 11 items passed, 817 s
   PASS  exceptions   3 of 3 items passed, 1905 s
   PASS  constrained  19 of 19 items passed, 1906 s
   PASS  clocks       16 of 16 items passed, 1906 s
   PASS  sdc          21 of 21 items passed, 1907 s
   PASS  power        4 of 4 items passed, 1981 s
   PASS  routing      6 of 6 items passed, 2261 s
   PASS  gatesim      24 of 24 items passed, 2329 s
   PASS  ir           2 of 2 items passed, 2491 s
   PASS  drc          3 of 3 items passed, 2628 s
   PASS  mutants      2 of 2 items passed, 2634 s
   PASS  rtl          7 of 7 items passed, 2856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1213 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tulameen_lss: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` is recorded from this run (``3bce315``). The command's
notes stand as they read: ``equiv`` and ``rtl`` compare with ``scan_en`` = 0
and leave the 16 ``scan_out`` outputs uncompared; ``rtl`` leaves 6 of
49,365 compare points on 20,000 random cycles (``u_forward.part[158]``,
``[254]``, ``[350]`` and three more); ``lvs`` takes the SRAMs as black boxes
from their LEF pins and extracts no device, since the kit has no LVS deck;
paths that touch the SRAMs are estimates, since their views are typical
only; ``mutants`` lists five surviving control mutants (75% caught) and
two others (93.3%).

The figures of the README's table from this run:

=================================  ============  ============  ============
Figure                             SS            TT            FF
=================================  ============  ============  ============
Setup, worst of both modes         +5.8 ps       +133.2 ps     +187.9 ps
Hold, both modes                   +18.4 ps      +15.0 ps      +9.3 ps
Output setup                       +102.9 ps     +190.5 ps     +240.7 ps
Output hold                        +76.4 ps      +51.4 ps      +35.8 ps
Signal pin slew, worst (288 ps)    284.7 ps      250.9 ps      258.6 ps
Pin capacitance, worst             11.69 fF      12.48 fF      13.68 fF
``clk`` mean insertion             352.0 ps      259.1 ps      207.8 ps
``axil_clk`` mean insertion        350.4 ps      260.8 ps      210.6 ps
``clk`` port-register skew         36.7 ps       29.5 ps       25.7 ps
(at most 47.1 ps)
Clock pin slew, worst (60 ps)                    38.3 ps
=================================  ============  ============  ============

===============================  ==================================================
Figure                           Value
===============================  ==================================================
Shift setup, SS                  +2077.9 ps
Placed cells                     130,429 and 8 SRAMs; cell area 17,010 um2
Utilisation                      57.07%
Die                              244.08 x 187.92 um (45,867.5 um2, goal 47,600)
Wire                             663,594 um, 1,182,913 vias, 0 router violations
DRC                              0 violations of the kit's deck
Power, workload, TT (estimate)   90.04 mW: internal 40.63, switching 8.21,
                                 leakage 1.20 mW; SRAMs 64.03 mW (the Liberty
                                 share and the specification's 40 mW); clock
                                 tree 8.16 mW
Static drop, TT (estimate)       ``VDD`` 1.14% (7.99 mV), ``VSS`` 1.58% (11.1 mV)
Bench                            556-cycle iteration (bound 560), 0.992 vertices
                                 per lane and cycle, 14,665-cycle tile
Coverage                         100% of lines and branches, one point excluded
===============================  ==================================================

7. Worst paths and loop slack
=============================

The worst setup path at SS and the worst hold path at FF of each mode, from
the sign-off run's reports (``timing/MODE/CORNER``):

=====  ======  =======  ===============================================  ==========
Mode   Corner  Check    Path                                             Slack (ps)
=====  ======  =======  ===============================================  ==========
func   SS      setup    ``amp_tready`` to ``u_divider.amp_tdata[4]/D``   +5.8
func   FF      hold     ``u_integrator.read_delay[2]/QN`` to             +9.3
                        ``g_lane[1].u_lane.diagonal_1x[3]/SI``
shift  SS      setup    ``scan_lockup_5_0`` (``axil_clk``) to            +2077.9
                        ``g_lane[0].u_lane.error_line[255]/SI``
shift  FF      hold     ``u_integrator.read_delay[2]/QN`` to             +9.3
                        ``g_lane[1].u_lane.diagonal_1x[3]/SI``
=====  ======  =======  ===============================================  ==========

The func setup path is the amplitude stream's ready input, with its
420 ps input budget, into the divider's output register ``amp_tdata[4]``. It
passes ``input52``, a NOR2 and an AO21, a fanout buffer (``place5920``, 34
loads) and an AOI21, OAI21 and OAI21 chain, and eight hold buffers
(``hold10651`` to ``hold10344``) take 223 ps of it. They hold the path
against the input's minimum outside delay of 0 ps. The next worst are a lane-0 update register
(``g_lane[0].u_lane.stage[141]`` to ``u_update.force_x[17]``, +11.1 ps) and
three more ``amp_tready`` paths (+11.7 to +11.9 ps). The path touches no
SRAM, unlike release-e's worst setup path.

.. code-block:: text

   0.7989 ^ input external delay
   0.8012 ^ amp_tready (in)
   0.8283 ^ input52/Y (BUFx2_ASAP7_75t_L)
   0.8499 v _183736_/Y (NOR2x1_ASAP7_75t_L)
   0.9379 v _183737_/Y (AO21x2_ASAP7_75t_L)
   1.0177 v place5920/Y (BUFx6f_ASAP7_75t_SL)
   1.1958 ^ _188232_/Y (OAI21x1_ASAP7_75t_L)
   1.2207 ^ u_divider.amp_tdata[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            0.0058   slack (MET)

The hold path, the same in both modes, is a scan link from the
integrator's gated branch (``clkbuf_leaf_1_gclk_integrator``, 186.9 ps at
FF) to lane 1's (``clkbuf_leaf_275_g_lane[1].gclk_lane``, 235.8 ps) through
one hold buffer:

.. code-block:: text

   0.1869 ^ clkbuf_leaf_1_gclk_integrator/Y (BUFx12_ASAP7_75t_L)
   0.2343 v u_integrator.read_delay[2]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)
   0.2536 v hold12122/Y (BUFx2_ASAP7_75t_L)
   0.2538 v g_lane[1].u_lane.diagonal_1x[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.2358 ^ clkbuf_leaf_275_g_lane[1].gclk_lane/Y (capture)
   0.2445   data required time (8 ps uncertainty, 5.3 ps hold time)
   0.0093   slack (MET)

The loop-slack report beside the final database
(``eco5/6_loop_slack.rpt``, the flow's extraction at both corners):

.. code-block:: text

   slow  lane 0   32 loop registers  worst setup slack   153.53 ps  met
   slow  lane 1   32 loop registers  worst setup slack   147.87 ps  met
   fast  lane 0   32 loop registers  worst setup slack   500.15 ps  met
   fast  lane 1   32 loop registers  worst setup slack   502.37 ps  met
   loop slack: pass (build/flow/results/asap7/tulameen_lss/eco5/6_final.odb)

The SRAM paths were read afterwards, on 25 December, from the same sign-off
run's endpoint table of the timing check (``timing/func/SS`` and
``timing/func/FF``, one worst path for each endpoint). The following table
gives the worst endpoint at each macro's input pins, and the worst endpoint
whose worst path starts at one of its output pins. The second kind is an
upper bound, since an endpoint whose worst path starts elsewhere hides its
SRAM path, and it is missing where no endpoint's worst path starts at that
macro. Every figure rests on the typical-only SRAM views and is an
estimate.

===================================  ================  ================  ================  ================
Macro                                Setup in, SS      Hold in, FF       Setup out, SS     Hold out, FF
===================================  ================  ================  ================  ================
``u_field_ram_odd``                  +14.8 ps          +16.0 ps          +322.2 ps         +216.1 ps
``u_field_ram_even``                 +23.5 ps          +16.7 ps          +321.9 ps
``u_target_ram_even``                +208.8 ps         +23.9 ps
``u_target_ram_odd``                 +229.2 ps         +24.2 ps
``u_flux_ram``                       +304.1 ps         +24.4 ps          +392.2 ps
``u_phase_ram``                      +382.0 ps         +19.6 ps
``g_lane[0].g_bank.u_mesh_bank``     +226.8 ps         +48.6 ps          +419.4 ps         +157.7 ps
``g_lane[1].g_bank.u_mesh_bank``     +222.9 ps         +51.1 ps          +491.6 ps         +170.3 ps
===================================  ================  ================  ================  ================

The two field memories' write data are the thin SRAM paths at SS:
``u_forward.write_odd_right[3]`` to ``u_field_ram_odd`` pin
``wd_in[102]`` (+14.8 ps) and ``u_forward.write_even_right[0]`` to
``u_field_ram_even`` pin ``wd_in[75]`` (+23.5 ps). The setup margin of the
block at SS (+5.8 ps) is an input port path, and these are the next thin
margin that depends on the SRAM model. Hold into every macro at FF is
between +16.0 and +51.1 ps.

8. Release run and views check
==============================

``make views-check views-check-fault NUM_CORES=7`` ran in the run's
checkout after the sign-off run, beside the ``--release`` run, and ended
exit 0 at 03:16 UTC. It read every view back: both models have 430
ports and 585 arc sets (42 ports without arcs), and the abstract is
244.08 x 187.92 um with 428 signal pins, 2 supply pins and 15
obstructions, its 11 ``VDD`` and 12 ``VSS`` M9 shapes equal to the grid's
straps. The port timing of each model was compared with the block's own
timing at the same corner, from the sign-off run's parasitics:

.. code-block:: text

   ss  setup and hold   worst difference   -0.000 ps  (axil_wvalid setup to axil_clk rise, data rise)
   ss  clock to output  worst difference   -3.674 ps  (scan_out[15] from clk rise, data rise)
   ss  1154 values compared, parasitics equal to sign-off's: yes
   ff  setup and hold   worst difference   +0.000 ps  (axil_wdata[2] setup to axil_clk rise, data fall)
   ff  clock to output  worst difference   -4.422 ps  (scan_out[15] from clk rise, data fall)
   ff  1154 values compared, parasitics equal to sign-off's: yes
   views-check: port timing of both models matches the block

``scan_en`` has no path in the functional mode with ``scan_en`` held low
and was not compared. The fault run moved the SS setup arc of
``target_tlast`` from -43.749 to -23.749 ps, and the check rejected that
arc and only that one.

``signoff run signoff/tulameen_lss.toml -D work=build/flow -D
variant=eco5 --release -j 6 --out build/signoff/release`` ran from a
checkout of ``3bce315`` with release-f's build folder, from 03:02 to 04:28
UTC on 25 December, exit 0. Every check passed as in the sign-off run, and
its last lines were:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1401 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tulameen_lss: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the sign-off run's (setup +5.83 ps, hold +9.269 ps,
power 90.039 mW, die 45,868 um2), and ``record`` compared them with
``runs/signoff.csv``. Version 1.0 is this database, its views in
``release/`` at ``3bce315`` and the files listed in section 5.
