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

This record holds what the run had written when it was committed. The run
had not ended, so it gives no sign-off verdict, and version 1.0 is not
declared from it.

========================  ==================================================
Item                      Value
========================  ==================================================
Checkout                  ``b60599d``, clean clone, started 15:06 UTC
Thread counts             7, and 12 for detailed routing and the ECO rounds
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
                                         buffers in front of data pins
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
Hold repair, margin 11 ps                869 endpoints, 320 buffers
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
11 ps margin, inserted 5 hold buffers and routed 44 nets again. The end of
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

4. What follows
===============

The run's own ``signoff run`` compares the committed views in ``release/``
(release-e's) with its build, and its figures with ``runs/signoff.csv``
(release-e's), so its ``rebuilt`` and ``record`` checks are expected to
fail where release-f's Liberty models and figures differ. The views of
release-f are then copied into ``release/`` by ``make release-views`` and
committed, the complete ``signoff run --record`` runs on release-f's
database from a checkout of that commit and its ``runs/signoff.csv`` is
committed, and ``signoff run --release`` runs from a checkout of that
commit. Those commits differ from ``b60599d`` only in generated views and
records.

The ECO targets of the Makefile are phony, so ``make signoff`` started again
would run every ECO round again. Should the run stop after its GDS, the
remaining targets are run by name in the same checkout with the same
thread counts (``make eco eco2 eco-swap eco3``, then ``make views``,
``make own-checks``, ``make signoff-run`` and ``make views-check
views-check-fault``, as the ``signoff`` target orders them), and this
record says so.
