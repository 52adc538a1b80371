=====================================================
Run 2026-12-23 eco-e and the rebuild from a checkout
=====================================================

The sign-off of eco-d left two pins at SS over Liberty's 320 ps slew limit.
The cause was traced, the ECO stage was extended, the test run eco-e showed
the fix on route-a's database, and ``make signoff`` was then run once from a
fresh clone of the repository (run rebuild-a).

Slew at two pins
================

Both pins are the inputs of placement buffers on the loader's write data to
the odd target memory. Each net has one load, 104 and 115 um from its
driver, and the routed wire alone adds over 100 ps:

.. code-block:: text

   Net net9041
    Wire capacitance: 35.051
    place9042/Y output (BUFx3_ASAP7_75t_L) (51, 54)
    place9041/A input (BUFx2_ASAP7_75t_L) 0.380-0.520 (161, 59)

     Cap      Slew     Delay      Time   Description
   35.5704  160.0644   51.5715  160.4562 ^ place9042/Y (BUFx3_ASAP7_75t_L)
            330.8755  105.9930  266.4492 ^ place9041/A (BUFx2_ASAP7_75t_L)

The flow's own extraction gives the same 330.9 ps, and route-a already had
329.0 ps there. The ECO's ``repair_design`` found 10 other violations and
buffered them, but sizes a net by its estimated Steiner wire, which kept
these two under the limit. The ECO stage now reads the slew at each input
of a two-pin net longer than 40 um from the extracted parasitics, and splits
every wire over 300 ps with a BUFx4 halfway along, which quarters the wire's
RC delay on each half.

eco-e
=====

eco-e ran the extended ECO stage on route-a (``make eco WORK=build/run_b
ECO_VARIANT=eco_e``, 12 threads):

.. code-block:: text

   eco: mesh_rd_data\[10\]$_DFF_P_/D at 316.3 ps, 71 um from its driver, split by eco_wire_1
   eco: place9041/A at 329.0 ps, 115 um from its driver, split by eco_wire_5
   eco: place9033/A at 327.7 ps, 104 um from its driver, split by eco_wire_6
   eco: 6 long wires split
   eco: 134304 cells held in place
   eco: 1137 nets to route again
   [INFO DRT-0199]   Number of violations = 1284.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 3)

``signoff run --only slack,clocks,electrical,routing,placement`` on eco-e
passed every measured item. It failed only on the slew row of
``signoff/pending``, under which nothing failed any more, and the row was
removed.

========================  ==================  ==================
Figure                    eco-d (signoff-e)   eco-e
========================  ==================  ==================
Slew, worst at SS         330.9 ps, 2 over    305.8 ps
Slew, worst at FF         319.6 ps            319.6 ps
Setup, worst              +3.9 ps at SS       +3.9 ps at SS
Hold, worst               +2.0 ps at FF       +2.4 ps at FF
Clock-pin slew at TT      24.0 ps             24.0 ps
Port skew, ``clk``, SS    35.8 ps             36.0 ps
========================  ==================  ==================

The worst pin at FF (``_201712_/A2``, 60 loads on one BUFx10) is 0.4 ps
inside the limit and was left as it is.

Bench and mutants
=================

The same commit strengthened the testbench. Flat tiles must now take at
most 2048 + 2048 + 128 cycles from the first phase beat to the first
amplitude beat (splat at two cycles a cell, blur at four pixels a cycle,
and the pipeline fill), and both output streams must send one beat a cycle
while their ready is high. A new run, ``power_up``, starts the block from
random register and memory contents with both resets at their minimum
length. ``signoff run --only lock,design,bench,mutants`` then gave:

==========================  ===============  ===============
Mutant set                  Before           After
==========================  ===============  ===============
all (at least 85%)          26 of 30         28 of 30
control (at least 70%)      14 of 20         14 of 20
==========================  ===============  ===============

Mutant 14 (the divider's clock gate shut during reset) is caught only from
a random start, where the unreset divider sends a stray amplitude beat. It
was caught from 22 of 30 random seeds in a scratch build, so the catch
depends on the start that the bench applies. Mutant 18 (the splat's issue
flag) is caught by the tile time, about 510 cycles longer. The other eight
showed no difference at the ports over all bench runs and 24 random starts
each, in a bench that ran the mutant beside the design. The reasons found
are listed in ``doc/design_review.rst``. Coverage stayed at 100% of lines
and branches, and ``gatesim`` passed all 24 runs on eco-e.

rebuild-a
=========

rebuild-a is ``make signoff NUM_CORES=7 ROUTE_CORES=12`` in a fresh clone of
commit ``34938d3``, from an empty work folder, in one invocation. It ran the
flow to GDS, the ECO stage, the complete ``signoff run`` (signoff-f) and the
own checks, and ended with exit status 0 after 2 h 38 min:

==========================  ==========  ========================================
Part                        Minutes     Notes
==========================  ==========  ========================================
Synthesis and floorplan     3           124,888 cells synthesised
Placement                   16          global placement 14 minutes
Clock tree                  8
Global route                17          no overflow
Detailed route              32          0 violations after iteration 6, 40 GB
Fill, report and GDS        5
ECO stage                   29          6 wires split, router 0 violations
signoff-f                   24          every group, both modes, SS, TT, FF
Own checks                  24          power and IR 12 minutes
==========================  ==========  ========================================

The flow repeated route-a exactly at the same thread counts: the router's
violation counts by iteration (26,949, 2,481, 1,187, 23, 3, 3, 0) and the
ECO's lines are those of route-a and eco-e, and signoff-f gives eco-e's
figures to the last digit. This shows that the fill, supply and cell-locking
fixes made while route-a ran are all in the committed scripts.

.. code-block:: text

   SIGNOFF OPEN tulameen_lss (not signed off): 25 passed; open: rtl, power, ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the project's folder, so signoff-f found no locked
limits to compare (``lock`` not applicable). signoff-g repeated the complete
run on rebuild-a's database from the project's folder with ``--record``,
which compared the lock and wrote the committed ``runs/signoff.csv`` (21
figures, in place of signoff-e's):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF OPEN tulameen_lss (not signed off): 25 passed; open: rtl, power, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The three open groups are the ``tool:`` rows of ``signoff/pending``. The
command was tried again at version 1.6d on eco-d and on rebuild-a and stops
in the same way. For ``rtl``, the points list was read and counted by array
(the row gives the breakdown), but the 131 undecided registers were not
traced.

The own checks all passed on rebuild-a:

==========================  ==========================================
Check                       Result
==========================  ==========================================
Utilisation, routed         56.5% (at least 56%)
Lane strips                 60.7% and 61.4% (at most 70%)
Loop slack, SS              +109.6 and +80.5 ps
Loop slack, FF              +461.2 and +458.1 ps
``axil_clk`` after ``clk``  +14.2 ps at SS (own limit 30)
SRAM clock offset           +23.6 ps worst at SS (own limit 50)
SLVT share                  0.96% of cells, 0.78% of area
Scan flush                  16 chains of 986 and 987 flip-flops
Reset X-check               11 control outputs known after reset
Power at the workload       63.3 mW at TT (estimate)
Static IR drop              0.95% VDD, 0.90% VSS (estimate)
Views                       read back, 430 ports, 585 arc sets a corner
==========================  ==========================================

The power and drop figures use the specification's SRAM powers, which rest
on the SRAM abstracts, so they are estimates. They differ from route-a's
(63.2 mW, 1.00% on VSS) by the ECO's buffers and the SRAM clock buffers.
