==================================
Run release-c of 23 December 2026
==================================

1. Run
======

Run release-c is ``make signoff NUM_CORES=7 ROUTE_CORES=12`` in a clean
checkout of commit ``6510ac1``, the first full build of the RTL whose rtl
check passes. Its final database is the routed database of the first ECO
round (``build/flow/results/asap7/tulameen_lss/eco``). The second ECO round
was not run, for the reason given in section 3.

========================  ==================================================
Item                      Value
========================  ==================================================
Checkout                  ``6510ac1``, started 23 December 2026, 20:44 UTC
ECO stage                 run again at ``88e2bb1``, 24 December, 00:26 UTC
Sign-off commit           ``bbe7ade`` (records, documents and released
                          views only after ``88e2bb1``, besides the ECO
                          script of section 3, which this run did not use)
Thread counts             7, and 12 for detailed routing and the ECO
Die                       244.08 x 187.92 um (45,867.5 um2, goal 47,600)
Sign-off run              ``signoff run signoff/tulameen_lss.toml -D
                          variant=eco --record -j 8``, from a checkout of
                          ``bbe7ade`` beside the specification's lock,
                          02:03 to 02:58 UTC (exit 1); ``--record`` wrote
                          ``runs/signoff.csv``
========================  ==================================================

The flow's stages took the following times, from the files they wrote.

=======================  ==========  ====================================
Stage                    Minutes     Result
=======================  ==========  ====================================
Synthesis, floorplan     6           113,826 cells before repair
Placement                35
Clock trees              19          hold +10.0 ps, 8,614 buffers
Global route             44          setup +0.10 ps after repair, 697
                                     hold endpoints repaired, no overflow
Detailed route, finish   75          no violation
ECO round one            11 + 76     stopped on GRT-0703, then run again
                                     (section 2)
=======================  ==========  ====================================

2. ECO stage
============

The first attempt at the ECO round stopped on GRT-0703 after 11 minutes
(record of the closure runs, section 6). Commit ``88e2bb1`` keeps every
buffer in the ECO's setup repair, and ``make signoff`` was run again in the
same checkout after a fast-forward to it. OpenROAD-flow-scripts found every
stage up to the routed database current, so the run went on from the ECO
round. That round closed setup to +0.19 ps by its own estimate and left
``u_divider.div_done/D`` 10.2 ps under its 10 ps hold margin; it rerouted
1,606 nets with no violation left, and every lane kept its loop:

.. code-block:: text

   slow  lane 0   32 loop registers  worst setup slack   153.99 ps  met
   slow  lane 1   32 loop registers  worst setup slack   147.89 ps  met
   fast  lane 0   32 loop registers  worst setup slack   500.44 ps  met
   fast  lane 1   32 loop registers  worst setup slack   502.39 ps  met
   loop slack: pass (build/flow/results/asap7/tulameen_lss/eco/6_final.odb)

3. Second ECO round not run
===========================

The ECO script now buffers the hold endpoints that the repair leaves
(commits ``79fc90b`` and ``dc194c7``), and the second round (``eco2``, hold
margin 14 ps) would have run it. Its routing alone had taken 40 minutes in
the first round, and the session that held the machine had about 110
minutes left when the first round ended, which was not enough for a second
round, the views, the own checks and the sign-off run in turn. The make was
stopped before the second round, and the views, the own checks and the
sign-off were run on the first round's database instead. That database is
therefore the final one of this run, and a rebuild from the sign-off commit
runs the new hold step in both rounds, so its database will differ.

4. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each mode, from
the sign-off run's reports (``timing/MODE/CORNER``), are given below in
short.

=====  ======  =======  ===============================================  ==========
Mode   Corner  Check    Path                                             Slack (ps)
=====  ======  =======  ===============================================  ==========
func   SS      setup    ``u_forward.write_odd_left[3]`` to               -1.2
                        ``u_field_ram_odd.u_macro/wd_in[102]``
func   FF      hold     ``u_sequencer.fwd_splat_start/QN`` to            -4.5
                        ``u_divider.issuing/SI``
shift  SS      setup    ``scan_lockup_11_0`` (``axil_clk``) to           +2167.2
                        ``u_sequencer.cnt_tile_count[8]/SI``
shift  FF      hold     ``u_sequencer.fwd_splat_start/QN`` to            -4.5
                        ``u_divider.issuing/SI``
=====  ======  =======  ===============================================  ==========

The func setup path is the odd field memory's write data from the forward
model's left-half adder: 21 cells, of which a carry chain of five AO21x1
and two wire buffers (``wire17578``, ``wire17577``, 128 ps together) on the
way to the macro's west pins. The memory's view is typical only, so the
command calls this path an estimate.

.. code-block:: text

   0.4814 v u_forward.write_odd_left[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   0.8873 v _160833_/Y (AO21x1_ASAP7_75t_L)
   1.0798 v _160892_/Y (OAI22x1_ASAP7_75t_SL)
   1.1317 v wire17578/Y (BUFx4f_ASAP7_75t_SL)
   1.2073 v wire17577/Y (BUFx6f_ASAP7_75t_SL)
   1.2119 v u_field_ram_odd.u_macro/wd_in[102] (fakeram_256x128)
           -0.0012   slack (VIOLATED)

The hold path is a scan link with no cell between the two flip-flops. It
is launched from a leaf of the ungated branch (``clkbuf_leaf_26_clk_regs``,
207.1 ps at FF) and captured behind the divider's clock gate
(``clkbuf_leaf_3_gclk_divider``, 233.4 ps), so the 34.7 ps of clock-to-QN
and wire do not cover the 26.3 ps of skew, 8 ps of uncertainty and 5.1 ps
of hold time:

.. code-block:: text

   0.2071 ^ clkbuf_leaf_26_clk_regs/Y (BUFx12_ASAP7_75t_L)
   0.2424 v u_sequencer.fwd_splat_start$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   0.2425 v u_divider.issuing$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
   0.2334 ^ clkbuf_leaf_3_gclk_divider/Y (capture)
   0.2470   data required time
  -0.0045   slack (VIOLATED)

The first ECO round reported only ``u_divider.div_done`` as left under its
margin, so it read this link better than the extracted wires do, as on
ecotest-a (record of the closure runs, section 4). This is the miss that
the second round exists for.

5. Sign-off
===========

The sign-off run reads the final database from the run's build folder,
linked into a checkout of the sign-off commit beside the specification's
lock, so that the lock is compared. Its check lines were:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     4 of 4 items passed, 220 s
   PASS  crossings    3 of 3 items passed, 226 s
   PASS  macros       11 of 11 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  equiv        6 of 6 items passed, 634 s
   FAIL  electrical   5 of 13 items passed, 664 s
   PASS  parasitics   3 of 3 items passed, 666 s
   FAIL  slack        31 of 36 items passed, 673 s
   PASS  corners      11 of 11 items passed, 674 s
   PASS  power        4 of 4 items passed, 1626 s
   PASS  exceptions   3 of 3 items passed, 1800 s
   FAIL  clocks       14 of 16 items passed, 1801 s
   PASS  constrained  19 of 19 items passed, 1801 s
   PASS  sdc          21 of 21 items passed, 1802 s
   PASS  routing      6 of 6 items passed, 2090 s
   PASS  gatesim      24 of 24 items passed, 2092 s
   PASS  ir           2 of 2 items passed, 2122 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  mutants      2 of 2 items passed, 2357 s
   PASS  rtl          7 of 7 items passed, 2536 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1042 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tulameen_lss (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, levels, record

The failing items are:

.. code-block:: text

   fail setup/func/SS: -0.001161 ns (at least 0), u_forward.write_odd_left[3]$_DFFE_PP_/QN to u_field_ram_odd.u_macro/wd_in[102]
   fail hold/func/TT: -0.001405 ns (at least 0), u_sequencer.fwd_splat_start$_SDFF_PP0_/QN to u_divider.issuing$_SDFFE_PP0P_/SI
   fail hold/func/FF: -0.004481 ns (at least 0), same path; 2 of 32343 endpoints miss, by 0.007251 ns in all
   fail slew/func/SS: 2 pins over; worst _207513_/B 0.3011 ns (at most 0.288), _173738_/B 0.2896 ns
   fail capacitance/func/FF: 1 pins over; worst _160711_/Y 23.7 fF (at most 23.04)
   fail slew/func/TT (clocks): 154.99 ps (at most 60), u_divider.amp_tdata[11]$_DFFE_PP_/CLK; 1 of 15758 pins over

The shift mode fails the same items. The clock pin of ``u_divider.amp_tdata[11]``, a port
register, hangs on the trunk net ``clknet_3_5_0_clk_regs`` (driven by
``clkbuf_3_5_0_clk_regs`` at (206.2, 86.7) um) beside ten leaf buffers that
reach down to y = 11.6 um, so it sees the trunk's edge at the far end of a
90 um wire. Which stage put it there (the tree builder, the SRAM clock
hook-up or an ECO) was not traced in this session. Every miss
stands in ``signoff/pending`` with its figure, and the second ECO round is
the next step for all but the clock pin.

6. Own checks
=============

The own checks ran on the same database from the sign-off checkout, each
as its make target, and all passed.

=====================  =====================================================
Check                  Result
=====================  =====================================================
check-floorplan        pass: utilisation 56.9%, lane strips 63.0% and 62.3%
                       (at most 70%), 16 chains of 984 to 985 flip-flops
clock-report           pass at SS and FF: SRAM clock pins within +36.4 ps of
                       their registers, ``axil_clk`` -4.8 ps (SS) and +2.4 ps
                       (FF) from ``clk``
vt-share               pass: SLVT 0.53% of the logic cell area
scan-flush             pass: 15,750 flip-flops in 16 chains, 3,978 shift cycles
xcheck                 pass
power-ir               pass: 62.8 mW at TT (estimate), drop 1.08% VDD and
                       1.54% VSS (estimate)
loop slack             pass on the routed and the ECO database (section 2)
=====================  =====================================================

Each own check is seen to fail on a bad input as a ``[[fault]]`` of the
sign-off configuration (closure record), and the views check by
``make views-check-fault``, which was not run on release-c. All nine faults were caught in this run.

7. Hand-off views
=================

``make views WORK=build/flow VIEWS_VARIANT=eco`` wrote the views from the
final database. The LEF, both Liberty models and both SDCs are in
``release/``, and the sign-off's ``rebuilt`` check found them equal to the
build (5 of 5). The others are listed here:

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
``tulameen_lss.gds``        151,837,214  503408df00cef78f661bea4767694a8040b20751142ec6547ccb5ec76293b06d
``tulameen_lss.v``          15,016,518   dfa3db787e22577a7c4a71f6a36f253a5ded496bbed3121ca9babb15c322e55b
``tulameen_lss_ss.spef``    177,888,976  79853dd32b7f0082da1b5019e39b1894cde0a5c2de74248c2137b9796dee9567
``tulameen_lss_ff.spef``    177,888,976  79853dd32b7f0082da1b5019e39b1894cde0a5c2de74248c2137b9796dee9567
==========================  ===========  ================================================================

The two SPEF files are equal because one set of RC rules serves both
corners. ``make views-check``, which compares the Liberty port timing with
the sign-off timing, was not run on release-c.
