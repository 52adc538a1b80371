======================
Tulameen-LSS run table
======================

Each row is one run of the flow on the full RTL. Timing is at the SS corner
with 5% derates and the specification's uncertainties. A run record in this
folder gives the cause and the fix behind each row.

===========  =====  =============  ========  =========  =========  ========  =======  ============
Run          LANES  Stage reached  WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)
===========  =====  =============  ========  =========  =========  ========  =======  ============
synth-lanes  4      synthesis      not run   not run    not run    not run   none     26,292
synth-lanes  2      synthesis      not run   not run    not run    not run   none     21,130
place-a      2      global place   -828      -385,428   not run    not run   none     24,134
place-b      2      placement      +0.19     0          not run    not run   none     24,992
pilot-cts-a  2      clock tree     -9.0      -19.3      +9.6       not run   none     not measured
pilot-cts-b  2      clock tree     -9.0      -19.3      +9.6       not run   none     not measured
route-a      2      GDS            -17.4     -26.1      -3.2       0         0        25,840
eco-a        2      ECO, killed    not run   not run    not run    not read  not run  not measured
eco-b        2      ECO, killed    not run   not run    not run    not read  not run  not measured
eco-c        2      ECO, DRT-1231  not run   not run    not run    not read  not run  not measured
eco-d        2      GDS            +3.9      0          +2.0       not read  0        25,897
eco-e        2      GDS            +3.9      0          +2.4       not read  not run  25,897
rebuild-a    2      GDS, own       +3.9      0          +2.4       0         0        25,897
trial-a      2      clock tree     not read  not read   -53        not run   not run  not measured
ecotest-a    2      ECO            -6.6      not read   -2.5       not read  not run  not measured
ecotest-b    2      ECO, 2nd       +1.6      0          +13.1      not read  not run  not measured
release-a    2      global route   +0.05     not read   +10.0      0         not run  not measured
release-b    2      global route   +0.05     not read   +10.0      0         not run  not measured
release-c    2      GDS, ECO, own  -1.2      -1.2       -4.5       0         0        45,868 die
release-d    2      GDS, ECO, own  -11.8     -72.4      +9.5       not read  0        45,868 die
release-e    2      GDS, ECO, own  +4.2      0          +9.5       not read  0        45,868 die
release-f    2      GDS, ECO, own  +5.8      0          +9.3       not read  0        45,868 die
release-g    2      ECO, 1st       not read  not read   not read   not read  not run  45,868 die
map-a        2      synthesis      not run   not run    not run    not run   none     13,165.8
map-b        2      synthesis      not run   not run    not run    not run   none     14,693.4
map-c        2      synthesis      not run   not run    not run    not run   none     12,300.7
map-d        2      synthesis      not run   not run    not run    not run   none     11,533.0
area-a       2      clock tree     -91.9     -901.3     +9.9       not run   not run  41,061 core
area-b       2      placement      -123.56   -1,409.3   not run    not run   not run  39,559 core
area-c       2      global place   not read  not read   not run    not run   not run  41,061 core
area-d       2      DPL-0036       not run   not run    not run    not run   not run  41,061 core
clock-a      2      clock tree     -65.0     -742.1     +8.3       not run   not run  41,061 core
area-e       2      clock tree     -878.8    not read   not run    not run   not run  39,126 core
map-e        2      synthesis      not run   not run    not run    not run   none     11,341.2
area-f       2      placement      -809.2    not read   not run    not run   not run  39,126 core
map-f        2      synthesis      not run   not run    not run    not run   none     12,251.9
map-g        2      synthesis      not run   not run    not run    not run   none     12,221.6
area-i       2      clock tree     -51.7     -1,147.6   +9.5       not run   not run  40,745 core
area-j       2      placement      -41.36    -84.8      not run    not run   not run  39,126 core
lane-a       2      placement      -160.87   -20,025    not run    not run   not run  39,126 core
lane-b       2      placement      -128.25   -1,492.8   not run    not run   not run  39,126 core
lane-c       2      placement      -15.65    -32.4      not run    not run   not run  41,378 core
nox          2      clock tree     -33.5     -110.7     -10.1      not run   not run  43,042 core
nox62        2      clock tree     -3.8      -15.7      -0.3       not run   not run  39,248 core
nox623       2      GDS            -14.4     -107.4     -6.1       0         not run  39,993 die
nox623       2      ECO, DRT-1231  not run   not run    not run    not read  not run  39,993 die
p13a         2      GDS            -26.3     -129       -3.5       0         not run  39,993 die
p13a         2      ECO round 1    -8.8      -9.9       +5.4       not read  not run  39,993 die
p14a         2      placement      -277.2    -23,254.8  not run    not run   not run  38,939 die
p14b         2      GDS            -19.9     -37.5      -4.0       0         not run  39,993 die
p14b         2      ECO round 1    +1.8      0          +7.6       not read  not run  39,993 die
p14b         2      ECO round 2    +5.2      0          +9.4       not read  0        39,993 die
p14b         2      power stage    +6.9      0          +9.4       not read  0        39,993 die
p14b         2      port buffers   +7.1      0          +9.4       not read  0        39,993 die
p14b         2      flip-flops     +6.8      0          +10.0      not read  0        39,993 die
p14c         2      clock tree     not read  not read   not read   not run   not run  39,993 die
===========  =====  =============  ========  =========  =========  ========  =======  ============

Area includes the macros. place-b's slack is after a repair pass on the
placed database, and the other figures before route-a are before repair.
The pilot and route-a rows after placement are on propagated clocks, the
pilots' from the flow's own timing after the tree and route-a's from the
complete sign-off run signoff-b, eco-d's from signoff-e, eco-e's from a
run of the timing, clock, electrical and routing groups, and rebuild-a's
from signoff-f and signoff-g, the worst of both modes and all corners.
rebuild-a is ``make signoff`` from a clean checkout, and its ECO variant is
the final database. DRC counts the deck's markers beyond a stock
block's. trial-a is the placement of the recoded RTL with a hold margin of 20 ps
at the tree, its hold after repair. ecotest-a and ecotest-b are ECO rounds
on a copy of rebuild-a's routed database, read by sign-off runs of the
timing, clock and electrical groups. release-a and release-b give the
flow's own figures after repair at global route; the first was cut off
when its machine stopped and the second was stopped to free memory, both
in detailed routing. release-c ran one ECO round, and its figures come
from its complete sign-off run (its DRC row counts the deck's markers).
release-d ran two ECO rounds and the Vt-swap stage on release-c's routed
database, and its figures come from its complete sign-off run; the ECO
rounds' incremental global routes were not read for overflow. release-e is
the third ECO round and its swap stage on release-d's database, and its
sign-off run ends SIGNOFF PASS.
release-f is ``make signoff`` from a clean checkout of ``b60599d``, the
release build (version 1.0); its routed and final databases before the
ECO equal release-c's bit for bit, the session's end stopped it once in
the third ECO round, after which the remaining targets ran by name, and
its figures come from its complete sign-off run, which ends SIGNOFF PASS.
release-g repeats release-f by ``make signoff`` with the stamped ECO stages
from a clean checkout of ``6d994fb``; its figures are the flow's own, and
its databases equal release-f's as far as it ran.
eco-a to eco-c stopped before a routed database.
p13a's figures come from partial sign-off runs (slack, clocks, electrical)
on its routed database before the ECO rounds and after the first; the
round's incremental global route was not read for overflow. p14a to p14c
are runs of the RTL with the saturated force term and the loader's later
error pulse (record ``2026-12-27-repairs.rst``). p14a's figure is after a
repair on a placed copy, and p14c was stopped in its clock tree stage.
p14b's figures come from partial sign-off runs like p13a's, except its
power stage and flip-flop rows, which have complete sign-off runs. The
power stage's database (after the clock split, the swap stage and the
third round) ends SIGNOFF OPEN on the release's power goal; the
flip-flop stage's (after the port-buffer stage) is the final database of
release 1.1 and ends SIGNOFF PASS.
The map runs are synthesis runs of the area recovery, whose area is the
synthesised cell area without macros; the area and clock-a runs are
placements and clock-tree stages of it, whose area is the core that the
floorplan gave, and whose slack is the flow's own after the stage's
repair (area-a's, area-b's, area-j's, the lane runs' and the nox runs'
placement figures after a repair on a copy, area-e's and area-f's before
the stage's repair, when they were stopped). Area-j's clock tree stage and
global route are in the area record, section 11.
Records:
``2026-12-22-synth-lanes.rst``, ``2026-12-22-place.rst``,
``2026-12-23-clock-tree.rst``, ``2026-12-23-signoff.rst``,
``2026-12-23-rebuild.rst``, ``2026-12-23-closure.rst``,
``2026-12-24-release-c.rst``, ``2026-12-24-release-d.rst``,
``2026-12-24-release-e.rst``, ``2026-12-24-release-f.rst``,
``2026-12-25-release-g.rst``, ``2026-12-25-area.rst``,
``2026-12-25-grid-study.rst`` and ``2026-12-27-repairs.rst``.
