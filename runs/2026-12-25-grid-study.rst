==========================================
Power grid study of 25 December 2026
==========================================

1. Study
========

Release 1.1 places the same macros and about 18% less cell area in a core
of about 225.9 x 173.3 um, 13% smaller than release 1.0's 241.92 x
185.76 um. Before the outline is fixed, the grid was sized for it on
release 1.0's final database (``eco5/6_final.odb`` of run release-f), and
the cause of ``VSS`` dropping more than ``VDD`` was found. The proposed
grid is ``flow/pdn.tcl`` at this commit. It has not been through the flow.

Every drop figure here is an estimate, because the SRAM power comes from
the specification's figures over the fakeram abstracts.

2. Method
=========

``scripts/grid_study.tcl`` reads the database, optionally removes its
grid and builds a new one with a given grid script, and counts the straps,
cuts, rail ends and signal tracks of the grid. It then sets the power of
every instance from a table and runs ``analyze_power_grid`` on each net
without Liberty loaded. With Liberty loaded, the solver adds its own
instance power to every figure set by ``psm::set_inst_power``. This was
seen on the release database (default activity, 7.84 W, ``VDD`` only):

==================================  ==============  ===============
Case                                Average drop    Worst drop
==================================  ==============  ===============
Liberty power only                  210 mV          606 mV
Same power also set per instance    420 mV          1,210 mV
==================================  ==============  ===============

The instance power is the table that sign-off wrote for its ``ir`` check
of release-f (26.0 mW of cells and 64.0 mW of macros, 90.0 mW in all),
so that the grids are compared at the power behind the released 1.14% and
1.58%. The cell power is multiplied by 1.19 to stand for the same power in
the smaller core, while the macros keep theirs. The factor is the ratio of
the area left to cells, 44,940 - 8,427 = 36,513 um2 against 39,148 -
8,427 = 30,721 um2. The design review's figure of 1/0.87 = 1.15 scales the
whole core and is the milder of the two.

A typical command, run from the worktree root with ``FLOW_HOME`` set:

.. code-block:: sh

   STUDY_ODB=.../eco5/6_final.odb STUDY_POWER=build/study/signoff_power.tsv \
   STUDY_CELL_SCALE=1.19 STUDY_PDN=flow/pdn.tcl STUDY_OUT=build/study/prop_s119 \
   openroad -no_init -no_splash -threads 2 -exit scripts/grid_study.tcl

On the same database and power, the study reads lower than the sign-off
command, whose script was run in a scratch folder with only its output
folder changed:

=======  ==============================  ==============================
Net      Sign-off ``ir`` script          ``grid_study.tcl``
=======  ==============================  ==============================
``VDD``  7.99 mV worst, 1.49 mV median   6.63 mV worst, 0.80 mV median
``VSS``  11.08 mV worst, 1.12 mV median  10.64 mV worst, 0.81 mV median
=======  ==============================  ==============================

Both use the same layer and via resistances from the database and the same
M9 shapes as sources. The difference was not found. The sign-off command
replaces the block pins by one source pin, and that is the one step that
differs. The main figures of section 5 were therefore also taken with the
sign-off script, with the cell power in its table scaled as above and, for
the proposal, on a database written with the proposed grid and its own M9
pins as sources.

Rebuilding release 1.0's grid from release 1.0's ``flow/pdn.tcl`` gave
the same shape, cut, rail-end and track counts as the database, and the
same ``VDD`` drop (6.63 mV), so a rebuilt grid stands for a built one.

3. Why ``VSS`` drops more
=========================

The ``VSS`` grid is not the weaker one. pdngen places the ``VSS`` strap
first on every layer, so ``VSS`` has one more M7 and one more M9 strap and
as many cuts as ``VDD`` or more at every via level. The counts of the release database
are given below.

============================  ==========  ==========
Item                          ``VDD``     ``VSS``
============================  ==========  ==========
M9 straps (block pins)        11          12
M8 straps                     9           9
M7 straps                     22          23
M6 straps                     35          35
M5 straps                     45          45
M1 and M2 rail segments       1,326       1,329
V2 cuts                       34,708      34,899
V4 cuts                       27,284      27,336
V6 cuts                       21,560      22,540
V7 cuts                       13,860      14,490
V8 cuts                       19,404      21,168
Median drop, sign-off         1.49 mV     1.12 mV
Worst drop, sign-off          7.99 mV     11.08 mV
============================  ==========  ==========

The first ``VSS`` strap pair is at 1.38 um on M5 (``VDD`` at 1.572 um),
at 2.08 um on M7 (``VDD`` at 7.48 um) and at 3.08 um on M8 and M9
(``VDD`` at 13.88 um). The macros' M4 pins take 2,077 V4 vias on ``VDD``
and 2,090 on ``VSS``. The tap and endcap cells (``TAPCELL_ASAP7_75t_L``,
7,194 of them) sit on both rails alike.

Both worst points are rail ends. A rail is fed only through its M2 to M5
via stacks, every 5.4 um, and the rows stop at each macro halo with no
regard to that pitch. In release 1.0, 1,460 ``VDD`` and 1,445 ``VSS`` rail
ends lie more than 2.7 um from their nearest stack, the longest 5.41 and
5.48 um. The worst ``VSS`` point is the west end of the rail at y = 70.2
um, where the rows start at x = 33.966 um after the halo of
``u_flux_ram``. The ``VSS`` strap at 33.72 to 33.84 um lies just west of
the rail, so its first stack is at 39.18 um, 5.21 um in. Rows 255 (MX) and
256 (R0) share this ``VSS`` rail, and the two clock buffers
``clkbuf_3_3_0_clk_regs`` and ``clkbuf_3_2_0_clk_regs`` (BUFx12, 24.3 and
19.0 uW) stand one above the other at its end. Their 62 uA flow along
5.2 um of M1 and M2 in parallel (about 28 ohm/um), which alone accounts for
about 9 mV of the 11.08 mV. Each buffer has a ``VDD`` rail of its own
(y = 69.93 and 70.47 um), so ``VDD`` drops only 7.2 mV at the same spot
in the output of ``make power-ir``, though its strap also misses the rail
start. The worst ``VDD`` point is the
east end of the rail at y = 84.51 um between the field memories, 5.29 um
from its last stack, where the SRAM clock buffer of ``u_field_ram_odd``
(20.2 uW) stands.

The cause is therefore the unfed rail ends at the macro halos and the
core edges, and ``VSS`` drops more because the strongest pair of cells at
such an end shares a ``VSS`` rail. Which net suffers at a given end
depends on the strap phase and on the placement, so the fix is to feed
every rail end.

4. Proposed grid
================

The proposal changes release 1.0's grid in three places:

1. Every row end gets an M5 strap pair within 0.7 um of it, unless a
   regular pair already lies there. The ends are found from the rows, so
   the rule follows any floorplan. On the release database 15 pairs are
   added, and the longest rail end falls to 0.65 um (``VDD``) and
   0.73 um (``VSS``).
2. M8 and M9 straps are placed at 10.8 um instead of 21.6 um. These
   layers carry no signals, and the block then has 22 ``VDD`` and 23
   ``VSS`` pins on M9.
3. M7 straps are 0.288 um wide instead of 0.544 um, at the same 10.8 um
   pitch, which returns M7 tracks to the signals. With M8 at 10.8 um the
   M7 span between feeds halves, so the narrower strap still drops less
   than before.

A new pair keeps 0.2 um from a regular one. At the 0.072 um spacing of a
regular pair, pdngen dropped the new ``VSS`` strap with no message in the
log. A pair placed flush with a row start got no via on that rail, so the
pairs start 0.1 um inside the row.

5. Results
==========

The drop at the worst node of each net is given below, in mV and as a
share of 0.7 V. The rows at 1.19 stand for release 1.1.

=========================================  ======  ==============  ==============
Grid                                       Cells   ``VDD``         ``VSS``
=========================================  ======  ==============  ==============
Release 1.0, sign-off script               x 1.00  7.99 (1.14%)    11.08 (1.58%)
Release 1.0, study                         x 1.00  6.63 (0.95%)    10.64 (1.52%)
Release 1.0, study                         x 1.19  7.76 (1.11%)    12.56 (1.79%)
Release 1.0, sign-off script               x 1.19  9.08 (1.30%)    13.02 (1.86%)
Rail-end pairs, M7 0.544 um, M8/M9 10.8    x 1.19  4.61 (0.66%)    4.49 (0.64%)
Proposal, study                            x 1.19  5.06 (0.72%)    4.98 (0.71%)
Proposal, sign-off script                  x 1.19  5.17 (0.74%)    5.07 (0.72%)
=========================================  ======  ==============  ==============

With the release 1.0 pattern in the smaller core, the study gives 17% and
18% more drop than on the release database, and the sign-off script gives
1.30% and 1.86%, close to the design review's estimate of 1.31% and
1.82%. With the proposal, both rails stay under release 1.0's 1.14% and
1.58% and under the block's own 1% (7 mV). No cell pin is above 7 mV, and
99.9% of the cell pins are within 2.3 mV. The worst node of both nets
is now on ``u_phase_ram`` (x = 220.6 um, y = 64 um), inside the macro's own
M4 supply pins, which the M8 and M9 straps do not reach.

The sign-off script ended its run on the proposal with these lines:

.. code-block:: text

   Net              : VSS
   Total power      : 9.50e-02 W
   Worstcase IR drop: 5.07e-03 V
   Percentage drop  : 0.72 %

The scaled power is a linear stand-in for the smaller core. It holds each
cell where it is and raises its current by 19%, which is exact for the
same power pattern on the same grid, because the drop is linear in the
currents. It does not see the new placement: in release 1.1 the forward
model gets one region beside the field memories, so new clusters of
strong cells will appear, and the macros sit at another phase of the M8
and M9 pitch. The rail-end pairs remove the mechanism behind both
release 1.0 worst points wherever the rows end, but a dense cluster away
from a rail end is not covered by this study. The cell power of release
1.1 was taken equal to release 1.0's, which errs on the safe side.

6. Signal tracks
================

A track counts as taken over the length of a supply shape when a wire of
minimum width on it would be closer to the shape than the layer's minimum
spacing. The share is weighted by length over the core. The figures below
are for the release database. The share depends only on the pattern and
will carry over to the smaller core.

=========  ============  ==============  ==============
Layer      Tracks        Release 1.0     Proposal
=========  ============  ==============  ==============
M5         5,040         315.5 (6.26%)   435.3 (8.64%)
M6         2,903         413.5 (14.24%)  419.1 (14.44%)
M7         3,780         440.9 (11.66%)  262.4 (6.94%)
=========  ============  ==============  ==============

Over M5 to M7 the proposal takes 1,117 tracks against 1,170. The minimum
spacing undercounts the tracks beside the wide M6 straps, whose spacing
in the kit's width table is larger, and the via landings of the M2 to M5
stacks on M3 and M4 are not counted.

7. Not run or unchecked
=======================

* The proposal was not put through the flow. Placement, routing and the
  DRC deck were not run with it, so the rail-end pairs next to the
  endcaps and the narrower M7 via arrays (4 cuts a crossing instead of 28
  at the 0.078 um cut pitch) are unchecked against the deck.
* The sign-off command itself was not run on the proposal. Its ``ir``
  script was run in a scratch folder with the proposed database and the
  M9 pins of that database as sources.
* The 17% gap between the study and sign-off on ``VDD`` is not explained.
* ``make power-ir`` sets the specification's macro power with Liberty
  loaded, so the behaviour of section 2 was suspected there too. It was tested on
  release-f's final database on 26 December: with each macro's power set
  lower by its Liberty share (about 3.0 mW a macro), the solver carried
  38.9 mW in place of the block's 62.8 mW, and the script's own balance
  check failed the run. For the macros that ``make power-ir`` sets, the
  figure replaces the Liberty power, and its released 1.08% and 1.54%
  stand. Why the case of section 2 doubled was not traced.
* The study was not repeated with the power of ``make power-ir``'s
  activity. The table was written (``grid_study.tcl`` with ``STUDY_VCD``,
  62.8 mW with the macros at the specification's figures), and one run of
  the release grid with an earlier version of the script gave 6.15 mV
  on ``VDD`` and 10.23 mV on ``VSS``.
