==================================
Closure runs of 23 December 2026
==================================

1. Starting point
=================

Run rebuild-a (commit ``34938d3``) ended SIGNOFF OPEN with the rtl, power
and ir checks pending, hold +2.4 ps at FF and the worst signal slew 319.6 ps
at FF against Liberty's 320 ps. The specification now keeps +6 ps of hold
and a 288 ps transition limit for the chip (plan, section 17), and the
locked limits gained the outline goal of 47,600 um2 and lost the macro
power of the four-lane mesh bank.

2. Power and IR on rebuild-a
============================

With the locked macro power of the absent 128x64 bank gone, both checks
ran on rebuild-a's final database (signoff-h, ``--only power,ir``) and
passed, so their pending rows were removed.

=========================  ================  =====================
Figure                     signoff power/ir  make power-ir
=========================  ================  =====================
Total power (mW)           90.6              63.3
SRAM macros (mW)           64.0              40.0
Leakage (mW)               1.2               not split
Static drop, worst rail    1.01% (7.09 mV)   0.95% VDD, 0.90% VSS
=========================  ================  =====================

Both are at TT on the bench's workload and rest on the SRAM abstracts, so
both are estimates. The command adds the specification's macro power to
the 24.0 mW that the fakeram Liberty views already state, while
``make power-ir`` puts the specification's figures in its place.

3. Register names for the rtl check
===================================

The rtl check paired the RTL's register arrays one name a word, while
synthesis had merged their words into wide memories, which left 834
registers unmatched and 556 different on eco-d. The unpacked register
arrays of the divider, forward model, lane, integrator and loader were
packed, with no change of function. On a floorplan database of that RTL,
synthesis then merged equal single bits, which the command does not pair
(1,478 unmatched), so the duplicate registers were derived from their twins
(the divider's triple LSB, the forward model's flux read address, 16 unread
bits of flux_hold, the products' common LSB and the field write addresses),
and the sequencer's state keeps its encoding, because recoding it to
one-hot merged the owner flags with state bits.

=================  ===============  =============  =============
rtl check points   eco-d (old RTL)  packed arrays  twins removed
=================  ===============  =============  =============
Unmatched          834              1,478          6
Differ             556              40             4
Undecided          131              47             131
=================  ===============  =============  =============

The last two columns are on floorplan databases of each RTL, with the
scan-enable buffers renamed in a copy because their instance names equal
their nets' names in a netlist written before routing.

On release-b's synthesised netlist (``signoff run --only rtl`` on its
resized placement, rtl2), the check paired every register but one and left
five different:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 794 s
        pass outputs: 193 of 193 outputs proved equal to the RTL
        fail registers: 5 of 16389 registers' next states differ from the RTL:
             g_lane[0].u_lane.u_update.offset_high_y_g[17] ... [20], margin_high_y[19]
        note: 1 registers of the RTL have no partner: g_lane[0].u_lane.u_update.offset_high_y_g[21]

Lane 0 handles rows 0 to 15, so its high bound is 0 or 32,767 and the
registered hi + 1 (``limit_y``) is 1 or 32,768. Bit 0 of ``limit_y`` was
thus the inverse of every bit of ``high_y``. The netlist's cone of
``offset_high_y_g[17]`` reads only ``neighbour_y`` and the flip-flop
``high_y[14]``, and never ``limit_y[0]``, so synthesis had used that
relation, which holds from the first clock on and which a comparison of
next states over free register values cannot see. The RTL now subtracts
hi << 2 and 4 in place of the registered hi + 1 (commit ``6510ac1``), which
removes two 18-bit registers a lane. ``scripts/bound_recode_equiv.sh`` proves the
module equal to ``5c3bfc7`` (993 points, ``equiv_simple -seq 2``) and fails
when the 4 is changed to 3, and the bench passed all 16 items on the new
RTL (bench1). Run release-c starts from that commit.

The 122 undecided points of rtl2 fall into three groups. Each is a bit in
the upper half of a sum of products or of a product, where the command
neither proved the point nor found a difference, so that it rested on the
random runs:

=====================================  ======  ==========================================
Registers                              Points  Next state
=====================================  ======  ==========================================
Lane update ``base_x``, ``base_y``     35      bits 12 to 23 of the sum of two products
                                               and the neighbour term, at the end of a
                                               three-operand carry chain
Lane update ``margin_low_*``,          80      bits 14 to 27 of the same sum with an
``margin_high_*``                              offset term
Lane 1 ``gain_y_high``,                7       middle bits of the 18 x 4-bit product and
forward ``part``, ``weighted``                 of the forward model's products
=====================================  ======  ==========================================

On release-c's synthesised netlist and resized placement (rtl3), the check
passed:

.. code-block:: text

   PASS  rtl
        pass registers : 16329 of 16335 registers' next states proved equal to the RTL
        pass random : 0 differences from the RTL in 64 random runs of 20000 cycles
        note: not a full proof: 6 of 49540 compare points rest on 20000 random cycles
              (u_forward.part[158], u_forward.part[254], u_forward.part[350] and 3 more)

Every lane-update register was proved there, including the 115 points of
the first two groups, whose logic the change did not touch. Their outcome
therefore depends on the solver's effort on each netlist rather than on a
difference. The six points left are ``u_forward.part[62]``, ``[158]``,
``[254]`` and ``[350]`` and ``u_forward.weighted[125]`` and ``[251]``, upper
bits of the forward model's products, and they rest on the random runs.
The eight lockup latches of the scan chains have no RTL partner, as
expected, and the outputs are compared with ``scan_en`` at 0 only.

4. Hold margin
==============

Three settings were tried before the release run.

======================================  ==========================================
Attempt                                 Result
======================================  ==========================================
Flow hold margin 20 ps at the tree      mesh-bank write data 53 ps short after
(trial-a, placement of the new RTL)     repair (RSZ-0064), against +6.5 ps at a
                                        10 ps margin on the same placement
ECO margin 16 ps (ecotest-a, on         ECO reads +16.0 ps, sign-off reads
rebuild-a's routed database)            -2.5 ps at FF and setup -6.6 ps at SS,
                                        with 8,396 endpoints repaired and 16,060
                                        nets routed again
Second ECO round at 14 ps               sign-off reads hold +13.1 ps at FF and
(ecotest-b, from ecotest-a)             +23.3 ps at SS, setup +1.6 ps at SS
======================================  ==========================================

The ECO judges the wires of its own new buffers by estimate. On ecotest-a the
path from u_sequencer.cfg_blur_c0[8] to u_forward.part[2][19]/SI had two
new hold buffers with 12.1 and 10.4 ps of routed delay, and read +1.0 ps at
sign-off where the ECO had read +16. A second round starts from the routed
ECO database and its extraction, so every path that it starts from has
extracted wires, and its few new buffers sit beside their loads.

On ecotest-b the clock checks passed and every lane kept its loop slack at
both corners. Twelve signal pins still read above 288 ps there, because
rebuild-a's database was placed and routed before the SDCs carried the
transition limit, so the ECO rounds alone had to mend nets that placement
now splits. The release runs build with both margins from synthesis on.

5. Release runs
===============

Run release-a was ``make signoff NUM_CORES=7 ROUTE_CORES=12`` from a clean
checkout of ``ecf5609``. Its die was 246.24 x 189.54 um (46,672 um2, inside
the 47,600 um2 goal). The clock tree stage repaired hold to +10.0 ps with
6,901 buffers (from -89.5 ps at the mesh banks' write data), and global
route ended with no overflow, 858,587 um of wire, 131,232 cells, setup
+0.05 ps after repair and 845 more hold buffers. The machine stopped during
detailed routing, so the run has no routed database and nothing of it was
signed off.

Run release-b repeated it from a clean checkout of ``5c3bfc7``, which adds
only the null-change proof of the recoded modules. Its synthesised netlist
gave the rtl check of section 3, and its RTL was therefore changed. It was
stopped in detailed routing after 54 minutes, at 40 GB, because release-c's
detailed routing would have needed the same memory. Up to global route it
repeated release-a exactly (246.24 x 189.54 um, 131,232 cells, setup +0.05
ps after repair, 845 hold buffers), as the thread counts were the same.

Run release-c is ``make signoff NUM_CORES=7 ROUTE_CORES=12`` from a clean
checkout of ``6510ac1``. Its die is 244.08 x 187.92 um (45,868 um2).

Release-c's synthesised netlist has 113,826 cells before placement repair
(release-b: 117,883). The clock tree stage repaired hold to +10.0 ps with
8,614 buffers, global route ended with setup +0.10 ps after repair and 697
hold endpoints repaired, and detailed routing ended with no violation.
Every lane met its loop on the routed database:

.. code-block:: text

   slow  lane 0   32 loop registers  worst setup slack   155.43 ps  met
   slow  lane 1   32 loop registers  worst setup slack   147.96 ps  met
   fast  lane 0   32 loop registers  worst setup slack   500.52 ps  met
   fast  lane 1   32 loop registers  worst setup slack   502.44 ps  met

6. ECO stage on release-c
=========================

The first ECO round read 117 setup endpoints on the extracted wires, worst
-71.3 ps at the odd field memory's write data, and stopped after 24
iterations:

.. code-block:: text

   24* |  1 |  16 |  4 |  0 |  1 | +0.0% | -45.463 | ... | u_field_ram_odd.u_macro/wd_in[83]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 233 GRT-0703

The column of removed buffers had just reached one. The incremental global
route fails on a routed net from which ``repair_timing`` takes a buffer, so
the ECO rounds now skip buffer removal (``88e2bb1``). Run again, the round
closed setup to +0.19 ps with 71 resized cells and 4 buffers, but hold
repair stopped with one endpoint under its margin:

.. code-block:: text

   final |  1 | 154 |  0 | +0.3% | -10.237 | -10.237 | u_divider.div_done$_SDFF_PP0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path starts at ``amp_tready``, whose input budget puts its earliest
change at the port registers' mean clock arrival, and reaches
``div_done`` through three gates (80 ps at FF) while that register's clock
leaf arrives 70 ps after the mean, behind a 49.5 ps clock wire. Its setup
slack is 382 ps. After the repair, the ECO now gives each endpoint that is
still under the margin, with over 50 ps of setup slack, a BUFx2 beside its
data pin, in up to three passes (``79fc90b``, ``dc194c7``). On the routed
base database at FF, with the margin at 10 ps and 20 paths a group, this
added 74 buffers and brought ``div_done`` from -0.1 to +7.0 ps. The
estimate after each buffer reads the new net by placement and the old net
from the SPEF with its load pin gone, so it can see the path faster than
routing will make it, by up to the old wire's 16 ps on ``div_done``, and
adds more buffers than needed.

The first round of release-c ran before that change, and the second round
(``eco2``, margin 14 ps) ran with it, so a rebuild from the release commit
adds the step to the first round as well.
