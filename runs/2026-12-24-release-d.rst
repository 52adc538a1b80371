==================================
Run release-d of 24 December 2026
==================================

1. Run
======

Run release-d builds the final database of the block. It runs the flow's
ECO stage again, both rounds and the new Vt-swap stage, on the routed
database of run release-c, in the same checkout.

That checkout is a clean clone of commit ``6510ac1`` (23 December, 20:44
UTC), in which ``make signoff NUM_CORES=7 ROUTE_CORES=12`` built release-c's
routed database. It was fast-forwarded to ``c203c5e`` at 04:04 UTC on 24
December. Between ``6510ac1`` and the sign-off commit the only files that
changed, besides records, documents, released views and the pending list,
are ``flow/eco.tcl``, the new ``flow/eco_swap.tcl``, the ECO, eco-swap and
signoff targets of the ``Makefile``, the variant name in ``mk/views.mk``
and the ``[[rebuilt]]`` entries of the sign-off configuration. Make found
every stage up to the routed database current, so this run took release-c's
routed database unchanged and ran the rest anew:

==========================  ====================================================
Item                        Value
==========================  ====================================================
Flow stages to GDS          release-c's, ``6510ac1``, threads 7 and 12
                            (release-c record, section 1)
ECO rounds one and two      ``make gds eco eco2 NUM_CORES=7 ROUTE_CORES=12`` at
                            ``c203c5e``, 04:04 to 06:53 UTC
Vt-swap stage               ``make eco-swap NUM_CORES=7`` with the files of
                            ``82d460a``, 07:00 to 07:17 UTC (a first attempt
                            at 06:55 stopped on a script error before it
                            wrote anything, section 3)
Views, own checks           ``make -j3 views`` and ``make own-checks
                            NUM_CORES=4`` from a checkout of ``82d460a``
Sign-off commit             ``33efaff`` (released views and the emptied
                            pending list after ``82d460a``)
Sign-off run                ``signoff run signoff/tulameen_lss.toml -D
                            work=build/flow -D variant=eco3 --record -j 8``
                            from a checkout of ``33efaff`` beside the
                            specification's lock
Die                         244.08 x 187.92 um (45,867.5 um2, goal 47,600)
==========================  ====================================================

The database is therefore what ``make signoff`` gives from a clean
checkout of the sign-off commit, provided the flow repeats exactly at the
same thread counts, but it was not built by one such command: the stages
were run as the targets above, in turn, in a checkout that had already
built release-c. A single ``make signoff`` from a clean checkout takes
about eight hours on this machine, more than the session that ran it had.

2. ECO rounds
=============

Both rounds ran ``flow/eco.tcl`` on the routed database before them, with
its extracted parasitics. Their logs give:

=======================================  ====================  ====================
Step                                     Round one             Round two
=======================================  ====================  ====================
Start: setup, hold (flow's corners)      -5.2 ps, -14.9 ps     +0.2 ps, -4.5 ps
``axil_clk`` root stages removed         1 (+14.1 to -10.3)    0 (-8.9 ps)
SRAM clock buffers added                 8                     0, already in place
Registers moved off trunk nets           1                     0
Design repair                            27 slew, 21 buffers   6 slew, 1 cap,
                                                               1 buffer
Long wires split                         0                     1 (99 um, 270.8 ps)
Setup repair, margin 5 ps                132 endpoints         1 endpoint
Hold repair (margin)                     702 endpoints, 154    882 endpoints, 318
                                         buffers (10 ps),      buffers (11 ps),
                                         RSZ-0064              all repaired
Hold buffers beside load pins            7                     0
Design repair after timing repair        12 slew, 1 cap found  4 slew, 1 cap found
Nets routed again                        1,648                 1,748
Detailed route                           0 violations          0 violations
Minutes                                  83                    80
=======================================  ====================  ====================

The register that the tree builder had hung on a trunk net
(``u_divider.amp_tdata[11]`` on ``clknet_3_5_0_clk_regs``, release-c
record, section 5) got its leaf buffer ``trunk_leaf_1`` in round one.

The flow's own timing of round two's routed database, read at both flow
corners with its extraction (``read_spef -corner`` for each), gave setup
+3.79 ps at SS (``u_field_ram_odd.u_macro/wd_in[102]``), hold +18.41 ps at
SS and +9.50 ps at FF, and one pin over a limit: ``_207513_/B`` at 300.24 ps
at SS against the SDC's 288 ps. The repair after timing repair had found
that pin and left it. Its net is driven by ``u_forward.sum_tag[2]``, an
SDFHx1 whose QN drives three loads, one of them 34 um away.

3. Vt-swap stage
================

``flow/eco_swap.tcl`` (``make eco-swap``) gives the driver of each pin that
is still over a slew or capacitance limit its SLVT twin, which has the same
footprint and pins, so that the stage routes nothing. It reads the limits
report line by line and stops on a line it does not know, on a driver
without a twin, on a pin left over a limit and on a hold loss under 6 ps.
Its first attempt stopped on a script error (a pin property that OpenSTA
does not have) before it swapped or wrote anything. The second swapped one
cell:

.. code-block:: text

   eco_swap: worst hold before 9.503 ps
   eco_swap: _207513_/B, driver u_forward.sum_tag\[2\]$_DFFE_PP_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco_swap: 1 drivers swapped, worst hold 9.503 ps

The stage then wrote the final report, the extraction and the GDS, and its
loop-slack step passed:

.. code-block:: text

   slow  lane 0   32 loop registers  worst setup slack   153.56 ps  met
   slow  lane 1   32 loop registers  worst setup slack   147.81 ps  met
   fast  lane 0   32 loop registers  worst setup slack   500.16 ps  met
   fast  lane 1   32 loop registers  worst setup slack   502.34 ps  met
   loop slack: pass (build/flow/results/asap7/tulameen_lss/eco3/6_final.odb)

Round one's database also passed the loop-slack step (lanes at SS +153.99
and +147.89 ps), and so did round two's (+153.56 and +147.81 ps at SS).

4. Sign-off
===========

The sign-off run read the final database (``eco3``) from the run's build
folder, linked into a checkout of ``33efaff`` beside the specification's
lock, 07:24 to 08:24 UTC, and ended SIGNOFF FAIL (exit 1). Its check lines
were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 87 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  crossings    3 of 3 items passed, 220 s
   PASS  coverage     4 of 4 items passed, 240 s
   PASS  macros       11 of 11 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  parasitics   3 of 3 items passed, 682 s
   FAIL  electrical   7 of 13 items passed, 682 s
   FAIL  slack        35 of 36 items passed, 688 s
   PASS  corners      11 of 11 items passed, 691 s
   PASS  equiv        6 of 6 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 1506 s
   PASS  constrained  19 of 19 items passed, 1506 s
   PASS  clocks       16 of 16 items passed, 1506 s
   PASS  sdc          21 of 21 items passed, 1507 s
   PASS  power        4 of 4 items passed, 1548 s
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 2014 s
   PASS  routing      6 of 6 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 2149 s
   PASS  mutants      2 of 2 items passed, 2221 s
   PASS  rtl          7 of 7 items passed, 2391 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 920 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tulameen_lss (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, record

The failing items are:

.. code-block:: text

   fail setup/func/SS: -0.011815 ns (at least 0), amp_tready to u_divider.amp_tdata[4]$_DFFE_PP_/D; 9 of 32345 endpoints miss, by 0.07236 ns in all
   fail capacitance/func/SS: 1 pins over; worst _160711_/Y 23.34 fF (at most 23.04)
   fail capacitance/func/TT: 1 pins over; worst _160711_/Y 23.43 fF (at most 23.04)
   fail capacitance/func/FF: 1 pins over; worst _160711_/Y 23.58 fF (at most 23.04)

and the same three capacitance items in the shift mode. Release-c's misses
are gone: the clock pin slew (worst 38.3 ps at TT against 60 ps), hold
(worst +9.5 ps at FF, +14.9 ps at TT, +18.4 ps at SS, both modes) and the
pin slews (worst 284.6 ps at SS against 288 ps).

The setup miss is a port path. The functional SDC counts each port budget
from the register whose clock arrival is nearest the mean at the time the
SDC is read (``at_mean_arrival``). Sign-off reads the SDC after the SPEF and
took ``g_lane[0].u_lane.share_product[26]``, 378.0 ps at SS. The ECO rounds
read the SDC before the SPEF, so they took a register that the extracted
tree puts earlier, and the same path read +13.9 ps at SS in the flow's own
timing of round two. The capacitance miss is the one of release-c: the
ECO's design repair counts the output by its extracted 22.0 fF of wire and
repairs it by its estimated wire, so it left it in every round.

The worst paths at SS (setup) and FF (hold) of each mode:

=====  ======  =======  =================================================  ==========
Mode   Corner  Check    Path                                               Slack (ps)
=====  ======  =======  =================================================  ==========
func   SS      setup    ``amp_tready`` to ``u_divider.amp_tdata[4]/D``     -11.8
func   FF      hold     ``g_lane[0].u_lane.current_line[368]/QN`` to       +9.5
                        ``g_lane[0].u_lane.current_line[907]/SI``
shift  SS      setup    ``scan_lockup_5_0/Q`` to                           +2077.5
                        ``g_lane[0].u_lane.error_line[255]/SI``
shift  FF      hold     as func                                            +9.5
=====  ======  =======  =================================================  ==========

.. code-block:: text

   setup, func, SS
   0.3780 ^ g_lane[0].u_lane.share_product[26]$_DFF_P_/CLK   (reference pin)
   0.7980 ^ input external delay (420 ps budget)
   0.8274 ^ input52/Y (BUFx2_ASAP7_75t_L)
   1.0334 v place5920/Y (BUFx5_ASAP7_75t_SL)   34 loads
   1.2377 ^ u_divider.amp_tdata[4]$_DFFE_PP_/D   eight BUFx2 hold buffers on the way
   1.2259   data required time (capture 1.2768 on clkbuf_leaf_70_clk_regs)
  -0.0118   slack (VIOLATED)

   hold, func, FF: a scan link with no cell between the flip-flops
   0.1947 ^ g_lane[0].u_lane.current_line[368]$_DFF_P_/CLK (clkbuf_leaf_14)
   0.2246 v g_lane[0].u_lane.current_line[907]$_DFF_P_/SI
   0.2232 ^ g_lane[0].u_lane.current_line[907]$_DFF_P_/CLK (clkbuf_leaf_300)
   0.2151   data required time
   0.0095   slack (MET)

5. Own checks
=============

``make own-checks NUM_CORES=4`` on the final database passed every check:

=====================  =====================================================
Check                  Result
=====================  =====================================================
check-floorplan        pass: utilisation 57.1%, lane strips 63.6% and 62.9%
                       (at most 70%), 16 chains of 984 to 985 flip-flops
clock-report           pass: SRAM clock pins within +37.0 ps (SS) and
                       +27.1 ps (FF) of their registers; ``axil_clk`` -4.4 ps
                       (SS) and +2.7 ps (FF) from ``clk``
vt-share               pass: SLVT 0.71% of the logic cells by count, 0.54%
                       by area
scan-flush             pass: 15,750 flip-flops in 16 chains, 3,978 shift
                       cycles, no mismatch
xcheck                 pass
power-ir               pass: 62.8 mW at TT (estimate; 22.8 mW cells, 40 mW
                       SRAMs at the specification's figures), drop 1.08%
                       VDD and 1.54% VSS (estimate)
loop slack             pass on every ECO database (sections 2 and 3)
=====================  =====================================================

The sign-off's ``faults`` check saw each own check fail on its bad input
(9 of 9). ``make views-check`` passed on the released views (setup and
hold of both models equal to the block's within 0.5 ps, clock-to-output
within 4.4 ps), and ``make views-check-fault`` saw the check reject an arc
moved by 20 ps.

6. Hand-off views
=================

``make -j3 views`` wrote the views of the final database, and
``make release-views`` copied the text views into ``release/`` (commit
``33efaff``); the sign-off's ``rebuilt`` check found them equal to the
build (5 of 5). Only the two Liberty models changed from release-c's. The
files not committed are:

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
``tulameen_lss.gds``        152,313,510  891de03a4e9a15d02e96cec965c5ef7d4ee699f293834a53d71df2b17e9d85c7
``tulameen_lss.v``          15,088,191   c11172b02d8bbc1e3f7c3ded3d8bf413d36d30082194b5b1ac9d42270498c183
``tulameen_lss_ss.spef``    178,604,777  0f47732e09c97a356103a854a182065fbde42df046230ebea8d6838f585991c2
``tulameen_lss_ff.spef``    178,604,777  0f47732e09c97a356103a854a182065fbde42df046230ebea8d6838f585991c2
==========================  ===========  ================================================================

7. Next step
============

Both misses come from the ECO script, so it was changed (commits
``c684e58``, ``becb90e`` and ``814bbb1``): the ECO and swap sessions read
the SPEF before the SDC, and an output within 5% of its capacitance limit
on extracted wires gets a buffer that takes over its net. A third ECO round
on this database (``make eco3``: round three as variant ``eco4``, then the
swap stage as ``eco5``) was started at 08:13 UTC. Its two earlier attempts
(07:43, and 08:00 without gate cloning, which turned out not to be the
cause) stopped with RSZ-0074 in the design repair after the timing repair,
which the last commit removes. Its result is release-e.
