==================================
Run release-e of 24 December 2026
==================================

1. Run
======

Run release-e is the third ECO round and its swap stage (``make eco3
NUM_CORES=7 ROUTE_CORES=12``) on the database of run release-d (the
``eco3`` variant), in the same checkout, fast-forwarded to ``814bbb1``.
Everything before it is release-d's (record of run release-d, section 1),
so the same caveat holds: the database equals what one ``make signoff``
from a clean checkout gives only if the flow repeats exactly at the same
thread counts, and it was not built by one such command. A clean
``make signoff`` of the sign-off commit would also run the first two ECO
rounds with the SPEF read before the SDC and the capacitance pass, which
release-d's rounds did not have, so its database would differ.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Third round and swap        ``make eco3 NUM_CORES=7 ROUTE_CORES=12`` at
                            ``814bbb1``, 08:13 to 09:42 UTC
Earlier attempts            07:43 and 08:00 UTC, stopped with RSZ-0074 in the
                            design repair after the timing repair (the second
                            without gate cloning); ``814bbb1`` removed that
                            repair
Views, own checks           ``make -j3 views``, ``make release-views`` and
                            ``make own-checks NUM_CORES=4``
Sign-off commit             ``c41aca1`` (released views and the emptied pending list)
Sign-off run                ``signoff run signoff/tulameen_lss.toml -D
                            work=build/flow -D variant=eco5 --record -j 8``
                            from a checkout of the sign-off commit beside the
                            specification's lock, 09:45 to 10:54 UTC (exit 0)
Die                         244.08 x 187.92 um (45,867.5 um2, goal 47,600)
==========================  ====================================================

2. Third ECO round
==================

The round ran ``flow/eco.tcl`` on release-d's final database with its
extraction, reading the SPEF before the SDC. Its log gives:

=======================================  ============================================
Step                                     Round three
=======================================  ============================================
Start: setup, hold (flow's corners)      -11.0 ps (TNS -65.1 ps), +10.2 ps
``axil_clk`` root stages, SRAM clocks,   none changed
trunk registers
Design repair (cap margin 5%)            4 slew and 1 capacitance found, none
                                         repaired
Setup repair, margin 5 ps                12 endpoints, 1 buffer, 5 cells resized,
                                         worst +6.4 ps by estimate
Hold repair, margin 11 ps                29 endpoints, 11 buffers, all repaired
Capacitance pass                         ``_160711_/Y`` at 23.34 fF against
                                         23.04 fF, its net taken over by
                                         ``eco_cap_1`` (BUFx4f)
Nets routed again                        60
Detailed route                           0 violations
Minutes                                  66, with the final report, GDS and
                                         loop slack
=======================================  ============================================

The flow's own timing of the round's routed database, read at both flow
corners with its extraction and the SPEF before the SDC, gave setup +4.19 ps
at SS (``u_field_ram_odd.u_macro/wd_in[102]``; ``amp_tready`` to
``u_divider.amp_tdata[4]`` +6.17 ps), hold +18.98 ps at SS and +9.51 ps at
FF, and no pin over a slew or capacitance limit.

3. Swap stage
=============

The swap stage found no pin over a limit and swapped nothing:

.. code-block:: text

   eco_swap: worst hold before 9.507 ps
   eco_swap: 0 drivers swapped, worst hold 9.507 ps

It wrote the final report, extraction and GDS, and its loop-slack step
passed:

.. code-block:: text

   slow  lane 0   32 loop registers  worst setup slack   153.53 ps  met
   slow  lane 1   32 loop registers  worst setup slack   147.80 ps  met
   fast  lane 0   32 loop registers  worst setup slack   500.15 ps  met
   fast  lane 1   32 loop registers  worst setup slack   502.34 ps  met
   loop slack: pass (build/flow/results/asap7/tulameen_lss/eco5/6_final.odb)

4. Sign-off
===========

The complete sign-off run ended SIGNOFF PASS. Its last lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 741 s
   PASS  slack        36 of 36 items passed, 750 s
   PASS  clocks       16 of 16 items passed, 1704 s
   PASS  power        4 of 4 items passed, 1888 s
   PASS  ir           2 of 2 items passed, 2286 s
   PASS  gatesim      24 of 24 items passed, 2299 s
   PASS  drc          3 of 3 items passed, 2592 s
   PASS  mutants      2 of 2 items passed, 2621 s
   PASS  rtl          7 of 7 items passed, 2792 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tulameen_lss: 30 passed; not applicable: frozen, antenna, levels, record

Every other check (lock compared, rebuilt 5 of 5, size, placement,
structure, design, grid, bench, coverage, crossings, macros, lvs, equiv,
parasitics, corners, exceptions, constrained, sdc, routing, faults 9 of 9)
passed. ``runs/signoff.csv`` is recorded from this run.

==============  ============  ============  ============
Figure          SS            TT            FF
==============  ============  ============  ============
Setup           +4.2 ps       +134.1 ps     +184.1 ps
Hold            +19.0 ps      +15.3 ps      +9.5 ps
Output setup    +102.7 ps     +189.3 ps     +239.9 ps
Output hold     +76.6 ps      +50.5 ps      +35.2 ps
Pin slew        284.7 ps      250.9 ps      258.6 ps
Capacitance     11.69 fF      12.48 fF      13.68 fF
==============  ============  ============  ============

Worst paths: setup at SS ``u_forward.write_odd_left`` to
``u_field_ram_odd.u_macro/wd_in[102]`` (+4.2 ps, an estimate on the SRAM's
typical view); hold at FF, both modes, the scan link
``g_lane[0].u_lane.current_line[368]/QN`` to ``current_line[907]/SI``
(+9.5 ps); shift setup at SS ``scan_lockup_5_0/Q`` to
``g_lane[0].u_lane.error_line[255]/SI`` (+2077.8 ps). Clock pin slew worst
38.3 ps at TT; port skew of ``clk`` 36.9 ps at SS against 47.1 ps. Power
90.0 mW at TT and static drop 1.14% VDD, 1.58% VSS, both estimates.

5. Own checks and views
=======================

``make own-checks NUM_CORES=4`` passed every check: utilisation 57.1%,
lane strips 63.6% and 62.9%, chains of 984 to 985 flip-flops; SRAM clocks
within +37.1 ps (SS) and +27.2 ps (FF), ``axil_clk`` -4.6 ps (SS) and
+2.6 ps (FF) from ``clk``; SLVT 0.54% by area; scan flush of 15,750
flip-flops with no mismatch; X-check; power 62.8 mW and drop 1.08% VDD,
1.54% VSS (estimates). ``make views-check views-check-fault``,
run after the sign-off run (ended 11:13 UTC, exit 0), read every view back:
the Liberty models' setup and hold matched the block's own timing at the
same corner within 0.000 ps (1,154 values a corner, sign-off's parasitics),
and clock-to-output within 3.67 ps at SS and 4.42 ps at FF (``scan_out[15]``;
tolerance 5 ps); ``scan_en`` has no path in the functional mode and was not
compared. The fault run moved one SS setup arc (``target_tlast``) by 20 ps,
and the check rejected that arc and only that one.

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
``tulameen_lss.gds``        152,328,476  6eab36a3614b295020bfe2c1c6da98ea9e7ca65b50b87a25e393fbe72c534264
``tulameen_lss.v``          15,090,345   9cb5aeaf4a1d914423796687cadc3cf9a693d1ccae62b0bcfb639b485ad11f6f
``tulameen_lss_ss.spef``    178,630,178  604a7b9b038e0af27842d055eee87f3b01ede5692be8ab6c13943d824ef566aa
``tulameen_lss_ff.spef``    178,630,178  604a7b9b038e0af27842d055eee87f3b01ede5692be8ab6c13943d824ef566aa
==========================  ===========  ================================================================

6. Release run
==============

``signoff run signoff/tulameen_lss.toml -D work=build/flow -D variant=eco5
--release -j 6`` ran twice on release-e's final database.

The first, from a second checkout of ``c41aca1`` started at 10:05 UTC, ended
SIGNOFF FAIL on ``faults`` alone (30 passed; N/A frozen, antenna, levels):
the fault ``stale_activity`` failed without its fault, since that
checkout's build folder held no ``build/power_ir/workload.vcd`` (the own
checks had not been run there). Every other check passed.

The second ran from a checkout of ``b60599d`` (``c41aca1`` plus records
only) whose build folder is the one in which the sign-off run, the own
checks and the views were made, 15:10 to 16:35 UTC, exit 0::

    PASS  faults       9 of 9 items passed, 1420 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tulameen_lss: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the sign-off run's (section 4): setup +4.193 ps, hold
+9.507 ps, power 90.039 mW, die 45,868 um2. Release-e's database was not
built by one ``make signoff`` from a clean checkout (section 1), so this
run does not by itself meet the release's condition; the clean rebuild is
run release-f.
