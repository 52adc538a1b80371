# Tulameen-LSS

Tulameen-LSS is the light-steering phase solver of an HDR dual-modulation
projector processor. For each 64 x 64-pixel tile of target light it warps a
32 x 32-vertex mesh so that each cell's area follows its light, integrates the
mesh into a wrapped phase pattern for the phase modulator, simulates the
blurred field that pattern produces, and sends min(1, target/field) to the
amplitude modulator. It is one flat hard macro, `tulameen_lss`, on ASAP7 at
1.0625 GHz, built here with two relaxation lanes and eight SRAM macros.

![Routed block, run p14b](doc/figures/p14b-routed.png)

The picture shows the cells of the final database of run p14b, release
1.1 (variant `eco8`, 225.7 x 173.3 um core), drawn by `make picture`.
Registers carry their unit's name, and
every other cell takes the unit that most of its nearest named neighbours on
signal and clock nets have. Lane 0 is blue and
lane 1 green, each in its strip with its mesh bank at the south end. The
forward model is orange, the divider red, the integrator purple, the loader
brown and the control yellow. Grey cells (0.01%) have no unit, white is
fill, and the dark boxes are the SRAM macros.

## Status

Release 1.1 is run p14b, whose final database is the flip-flop stage's
(variant `eco8`). The complete `signoff run --record` on it, with the lock
compared, ends SIGNOFF PASS: 30 checks pass, four are not applicable, and
no item is pending (`runs/2026-12-27-repairs.rst`, section 12). `signoff
run --release` on the same database, with the figures compared with
`runs/signoff.csv`, ends SIGNOFF PASS: 31 checks pass, three are not
applicable. The views check and every own check pass on the same database, and
`release/` holds its text views. Its stages ran by name on databases of
earlier sessions; the release build by one `make signoff` from a clean
checkout has not run for release 1.1 (section Release 1.1 below).

Version 1.0 is run release-f at commit `3bce315`
(`runs/2026-12-24-release-f.rst`). Run release-f is `make signoff
NUM_CORES=7 ROUTE_CORES=12` from a clean checkout of `b60599d`: synthesis,
floorplan, placement, clock trees, routing, GDS, three ECO rounds with two
swap stages, the views and the own checks. The end of a session stopped it
once, in the third ECO round, and the remaining targets ran by name in the
same checkout (record, section 4). `1d5c6ca` commits its views to
`release/`, and `3bce315` the `runs/signoff.csv` of its sign-off run; no
input of any flow stage differs from `b60599d`.

- The complete `signoff run`, from a checkout of `1d5c6ca` with the lock
  compared, ends SIGNOFF PASS: 30 checks pass, four are not applicable,
  `signoff/pending` is empty (record, section 6).
- `signoff run --release` from a checkout of `3bce315` ends SIGNOFF
  PASS: 31 checks pass, three are not applicable (record, section 8).
- Every own check and the views check pass on the same database (record,
  sections 5 and 8).

The following table gives the targets of the specification against what was
measured on release 1.1 (run p14b, `eco8`) and on version 1.0 (run
release-f), each with its complete sign-off run.

| Target | Specification | Release 1.1, p14b | Version 1.0, release-f | Source |
|---|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | setup +6.8 ps at SS (lane 0's update pipeline), +142.9 ps at TT, +204.2 ps at FF | +5.8 ps at SS (input `amp_tready`), +133.2 ps at TT, +187.9 ps at FF | signoff `slack` |
| Hold | met at every corner, +6 ps kept for the chip | +30.8 ps at SS, +18.6 ps at TT, +10.0 ps at FF, both modes | +18.4, +15.0 and +9.3 ps | signoff `slack` |
| Lane loop, every lane | met, no exception | SS +110.1 and +93.6 ps, FF +466.1 and +465.2 ps | SS +153.5 and +147.9 ps, FF +500.2 and +502.4 ps | loop-slack stage |
| Clock slew | 60 ps at TT | worst 41.0 ps | worst 38.3 ps | signoff `clocks` |
| Clocks matched | `axil_clk` with `clk` | -15.3 ps apart at SS, -7.1 ps at FF (own limit 30) | -4.7 and +2.4 ps | `make clock-report` |
| SRAM clocks | within 50 ps of their registers | worst +43.8 ps at SS | worst +36.3 ps at SS | `make clock-report` |
| Pin slew | 288 ps in both SDCs | worst 287.5 ps at SS | worst 284.7 ps at SS | signoff `electrical` |
| Pin capacitance | Liberty's limits | every pin within | every pin within | signoff `electrical` |
| Iteration length | at most 1024/N + 48 = 560 cycles | 556 cycles | 556 cycles | signoff `bench` |
| Vertex rate | one per lane per cycle | 0.992 per lane per cycle over relaxation | 0.992 | signoff `bench` |
| Bit-exact outputs | against the Python model | all bench runs on RTL (16 items) and on both netlists (24 items) | the same | signoff `bench`, `gatesim` |
| RTL against netlist | registers matched | pass; 15,703 of 15,713 next states proved, ten product registers on 64 random runs only, 0 differences | pass, six product bits on random runs | signoff `rtl` |
| Coverage | 90% of lines and branches | 100% and 99.7% (628 of 630), one point excluded | 100% and 100% | signoff `coverage` |
| Utilisation | at least 56%, routed | 66.3% | 57.1% | `make check-floorplan` |
| Outline | 1.3 : 1, die at most 47,600 um2 | 225.7 x 173.3 um core (1.302), die 227.88 x 175.50 um (39,993 um2) | 241.9 x 185.8 um core, die 45,868 um2 | signoff `goals` |
| SLVT share | at most 25% | 2.23% of logic cell area | 0.54% | `make vt-share` |
| Scan | 16 chains within 10% | 16 chains of 947 to 948 flip-flops, all flush | 984 to 985, all flush | `make scan-flush` |
| Static IR drop | 3% a rail | 0.69% VDD, 0.80% VSS by sign-off; 0.69% and 0.79% by `make power-ir` (estimates) | 1.14% and 1.58% by sign-off | signoff `ir`, `make power-ir` |
| Power | at the workload | 89.77 mW by sign-off, which adds the SRAM figures to the SRAM Liberty share; 62.8 mW by `make power-ir`, of which 40 mW SRAMs (estimates) | 90.0 mW by sign-off | signoff `power`, `make power-ir` |
| LVS, routing, DRC | kit deck | pass, pass, pass | pass, pass, pass | signoff |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC | built; committed views equal the build (5 of 5); views check: setup and hold within 0.000 ps of the block's own timing at SS and FF (1,162 values a corner), clock-to-output within 3.0 ps; fault run's edited arc rejected | the same check, 1,154 values, clock-to-output within 4.42 ps | `make views`, `make views-check`, signoff `rebuilt` |

### Release 1.0 from its commit

Version 1.0 stays buildable: `make signoff NUM_CORES=7 ROUTE_CORES=12` in a
clean checkout of `3bce315` rebuilds it, and `signoff run
signoff/tulameen_lss.toml --release` there judges it. The locked bench and
vectors are the same files in that commit. Its text views are in
`release/` at that commit; `release/` now holds release 1.1's.

Version 1.0 has two defects that release 1.1 repairs. At the reset
`RELAX_GAIN` its relaxation folds the mesh of high-contrast tiles, so that
cells of a narrow highlight end with zero or negative area (design review,
DR-26). `STATUS.BUSY` stays high after a tile that is discarded on its own
first beat, until a later tile ends or a core reset. Its sign-off held
`scan_en` at a constant in both modes, so the `scan_en` paths were not
signed off in that release, and the views check did not compare its
Liberty arcs.

### Release 1.1

Release 1.1 makes the same block smaller and repairs the two defects
above, with its rates and every target of version 1.0 unchanged, for a die
of at most 40,000 um2 (goals in `signoff/tulameen_lss.toml`). Its
sign-off also times `scan_en`, in the shift mode at the tester's budget
(integration notes, section 5). The work is in `runs/2026-12-25-area.rst`,
`runs/2026-12-25-grid-study.rst` and `runs/2026-12-27-repairs.rst`.

Its layout is run p14b: `make gds NUM_CORES=8 ROUTE_CORES=12` of the
repaired RTL with the first placement target raised to 63% (commit
`facbc3c` and the target), then the ECO stages of `make signoff` by name
at the same thread counts (`eco`, `eco2`, `eco-clock`, `eco-swap`, `eco3`,
`eco-power`, `eco-ports`, `eco-flops`). The complete `signoff run
--record` on its final database (variant `eco8`), with the lock compared,
ends SIGNOFF PASS: 30 checks pass and four are not applicable, with the
release's goals met (die 39,993 um2 against 40,000; 89.77 mW at the
workload against version 1.0's 90.04 mW). `release/` holds p14b's text
views, and `runs/signoff.csv` the figures of that run. The release build
from a clean checkout has not run for release 1.1.

The following table gives its figures against version 1.0, each with the
run that made it. Run nox623 was
built stage by stage at NUM_CORES=4 and ROUTE_CORES=12; its databases were
lost with its machine. Run p13a is `make gds` of the flow with the clock
and design-rule edits after global route (commit `7bdd471`), at the same
thread counts on a new machine, followed by the first ECO round. Runs
p13a and nox623 are of the RTL before the two repairs.

| Figure | Release 1.0 (release-f) | Release 1.1 | Run |
|---|---|---|---|
| Synthesised cell area | 14,434.7 um2 | 14,502.0 um2 | nox623 synthesis |
| Flip-flops | 15,750 | 15,160 | nox623 synthesis |
| Core and die | 241.92 x 185.76 um, die 45,868 um2 | 225.72 x 173.34 um, die 227.88 x 175.50 um (39,993 um2, -12.8%) | nox623 floorplan |
| First placement | 54% | 62.3% | nox623 floorplan |
| Setup at SS, placed copy repaired | not run | +0.31 ps; loop slack +165.1 and +126.3 ps | nox623 |
| Repair buffers at placement | 384.7 um2 | 497.8 um2 | nox623 |
| Hold buffers after the clock tree stage | 8,614 (628 um2) | 2,013 (205.4 um2) | nox623 |
| Setup and hold after the clock tree stage | -6.2 ps, not read | -2.4 ps (TNS -5.1), +8.5 ps | nox623 |
| Global route | no overflow | no overflow, 24.8% of the resource; setup -0.08 ps, hold at the 10 ps margin after its repair | nox623 |
| Block static drop, grid for the smaller core | 1.30% VDD, 1.86% VSS (1.0 grid, power scaled 1.19) | 0.74% VDD, 0.72% VSS (estimate) | grid study |
| Global route with the edits after it | no overflow | no overflow; three port-register leaves moved, one `axil_clk` root buffer taken out; setup -9.4 ps, hold +8.9 ps, no slew or capacitance miss on the global routes | p13a |
| Detailed route | 4,928 s, 0 violations | 4,266 s, 0 violations (nox623); 5,598 s, 0 violations (p13a, new machine) | nox623, p13a |
| Routed utilisation | 57.1% | 64.3% | nox623, `make check-floorplan` |
| Cell area, final database | 17,010 um2 | 16,745.1 um2 before the ECO rounds | nox623 |
| Setup at SS, hold at FF, before the ECO rounds | not recorded | -14.4 ps (TNS -107.4), -6.1 ps, timed by corner with the flow's SPEF | nox623 |
| Loop slack at SS | +153.5 and +147.9 ps | +148.1 and +102.8 ps (nox623); +149.6 and +101.7 ps (p13a) | nox623, p13a |
| Power at the workload, sign-off | 90.0 mW | 89.3 mW before the ECO rounds | nox623, partial sign-off run |
| Block static drop, sign-off | 1.14% VDD, 1.58% VSS | 0.73% VDD, 0.77% VSS before the ECO rounds | nox623, partial sign-off run |
| DRC, LVS, routing, equiv, grid, macros | pass | pass before the ECO rounds | nox623, partial sign-off runs |
| Sign-off slack, slew, clock checks | pass | fail before the ECO rounds: setup -14.4 ps, hold -2.4 ps, 142 pins over 288 ps slew (scan enable in lane 0), port skew of `clk` 60.9 ps against 47.05 | nox623, partial sign-off run |
| Sign-off slack, slew, clock checks, with the edits after global route | pass | before the ECO rounds: clocks pass (port skew 43.4 ps against 47.05); setup -26.3 ps at SS (17 endpoints), hold -3.5 ps at FF (2), 8 pins over 288 ps (worst 304.2 ps) | p13a, partial sign-off run |
| `axil_clk` against `clk`, SRAM clocks | -4.7 ps; +36.3 ps | +36.3 ps (nox623, over the report's 30); +12.7 ps, SRAM pins within 45.8 ps of their registers (p13a) | `make clock-report` |
| First ECO round | repair, route, GDS | repair to +5.4 ps setup and the 10 ps hold margin (267 hold buffers); its detailed route stopped on DRT-1231 (a scan-enable pin without access point) | nox623 |
| First ECO round, with the edits after global route | repair, route, GDS | 276 hold buffers, 0 route violations; sign-off reads setup -8.8 ps at SS (2 endpoints), hold +5.4 ps at FF (under the hand-off's +6 ps; an SRAM write-data pin, estimate), 2 pins over 288 ps (298.0 ps at worst), clocks pass | p13a, partial sign-off run |
| Repaired RTL: synthesis and floorplan | 45,868 um2 die | 122,169 cells; die 227.88 x 175.50 um (39,993 um2) at a first placement target of 63% | p14b |
| Repaired RTL: global route with the edits after it | no overflow | no overflow, 26.2% of the resource; 29 port-register leaves moved, two `axil_clk` root buffers taken out; setup -17.5 ps, hold +9.9 ps on the global routes | p14b |
| Repaired RTL: detailed route, loop slack | 0 violations | 0 violations in 4,324 s at 12 threads; loop slack +150.7 and +138.9 ps at SS | p14b |
| Repaired RTL: sign-off before the ECO rounds | pass | setup -19.9 ps at SS (7 endpoints), hold -4.0 ps at FF (1), 21 pins over 288 ps | p14b, partial sign-off run |
| Repaired RTL: first ECO round | repair, route, GDS | 196 hold buffers, 32 slew buffers, 0 route violations; sign-off slack passes in both modes (setup +1.8 ps at SS, hold +7.6 ps at FF), clocks pass (port skew 42.5 ps against 47.05; `scan_en` in the shift mode 151.9 ps against 250), 8 pins over 288 ps at SS (worst 299.9 ps; six are leaf-buffer inputs of the forward model's gated clock) | p14b, partial sign-off run |
| Repaired RTL: second ECO round and swap stage | repair, route, GDS, swaps | 8 hold buffers, 0 route violations; sign-off slack and clocks pass (setup +5.2 ps at SS, hold +9.4 ps at FF, port skew 42.6 ps against 47.05), 8 pins over 288 ps at SS and 5 at FF; the swap stage clears the signal pins but leaves three clock leaf inputs at 293 to 295 ps at FF and writes no database | p14b, partial sign-off run |
| Repaired RTL: layout checks | pass | grid, macros, LVS, routing and DRC pass; power 90.24 mW (goal 90.04); static drop 0.69% VDD, 0.80% VSS | p14b second round, partial sign-off run |
| Repaired RTL: logic checks | pass | bench (16), gatesim (24), equiv, rtl, size, structure pass; crossings passes once the reset crossing is also listed for the shift mode | p14b second round, partial sign-off runs |
| Repaired RTL: clock split after the second round | none | ten leaf buffers of the forward model's gated clock, 281 to 298 ps on a net routed round both field memories, moved to one new buffer in their channel; 0 route violations; the swap stage then swaps two drivers, and the third round finds nothing to repair (setup +6.9 ps, hold +9.1 ps) | p14b |
| Repaired RTL: power stage | none | 2,873 SLVT cells with over 40 ps of setup slack to LVT (548 more put back); 90.22 to 90.16 mW at the workload, setup and hold as before | p14b, partial sign-off runs |
| Complete sign-off run, power stage's database | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, four not applicable, goals open (power 90.159 mW against 90.04); views check fails on five `scan_out` clock-to-output values, 5.2 to 12.6 ps early against 5 ps | p14b, `eco6` |
| Repaired RTL: port-buffer stage | none | a BUFx4f at the pin of seven `scan_out` ports and `phase_tuser[0]`, whose drivers lay over 40 um away; 16 nets routed again, 0 violations; models' clock-to-output within 3.0 ps | p14b, `eco7`, partial sign-off run |
| Repaired RTL: flip-flop stage | none | 13,893 LVT scan flip-flops with over 40 ps of setup slack to RVT (37 more put back), port registers kept; setup +6.8 ps, hold +10.0 ps | p14b, `eco8` |
| Complete sign-off run, final database | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, four not applicable; setup +6.8 ps at SS, hold +10.0 ps at FF, port skew of `clk` 43.4 ps against 47.05, worst pin slew 287.5 ps against 288, power 89.77 mW (goal 90.04), drop 0.69% VDD and 0.80% VSS, utilisation 66.3%, bench 16, gatesim 24, coverage 100% and 99.7%, mutants 28 of 30 and 16 of 20, faults 9 of 9 | p14b, `eco8` |
| Views check, final database | pass | pass: setup and hold arcs equal the block's timing (1,162 values a corner, `scan_en`'s compared), clock-to-output within 3.0 ps; its fault run rejects the edited arc only | p14b, `make views-check` |
| Own checks, final database | pass | pass: 16 chains of 947 to 948 flip-flops flush; SRAM clock pins within +43.8 ps at SS; `axil_clk` -15.3 ps from `clk`; SLVT 2.23% and RVT 29.3% of logic area; reset X-check; drop 0.69% VDD and 0.79% VSS by `make power-ir` | p14b, `make own-checks` |

`doc/figures/nox623-routed.png` is nox623's final database before the ECO
rounds, `doc/figures/p13a-routed.png` p13a's and
`doc/figures/p14b-routed.png` p14b's final database (`eco8`), every cell
coloured by its unit (`make picture`).

The area saving comes from the floorplan: the first placement is raised
from 54% to 62.3%, since global routing used only a quarter of the
resource. The cell area is release 1.0's. The fractional-strength cells
saved 15% of it at synthesis, but every netlist mapped with them missed
setup once placed, by 41 to 161 ps on the lanes' multiplier and update
paths, and by 16 ps on the forward model's with the lanes mapped apart, so
synthesis bars them again. The divider and forward model rewrites save
about nothing with that cell list (14,502.0 against 14,434.7 um2).

Landed: the area table of version 1.0 by unit and kind; the divider's
zero divisor in place of its saturate flag (its quotient stages as in
version 1.0), the ready inputs on their port register loads only, and the
forward model's merged adder trees, each checked against
version 1.0 (`make unit-checks`); the clock-tree edits before routing; a
grid with strap pairs at every rail end and M8 and M9 at 10.8 um; the
first placement at 62.3%; the goals of the release.

## Closed and open

Closed: the specification, the review table, the bit-exact reference
model, the RTL with its two register-naming changes (plan, section 16), the
testbench with its coverage and mutants, placement, clock trees, routing,
the ECO stages and GDS of the full block, sign-off (SIGNOFF PASS with the
lock compared, `runs/signoff.csv` recorded from it), the hand-off hold
margin of +6 ps and slew limit of 288 ps, every own check on the final
database, the hand-off views with their check, the integration notes
(`doc/integration.rst`) and the release build from a clean checkout. For
release 1.1 all of these are closed on run p14b except the release build
from a clean checkout.

Open, and known weaknesses:
- The release build was not one uninterrupted `make signoff`. The end of a
  session stopped it in the third ECO round's detailed route; the remaining
  targets then ran by name in the same checkout and build folder, and the
  third round ran again from its unchanged starting database with the same
  repair counts. The checkout's own `signoff-run` target was not run, since
  it would have compared release-e's committed views; the complete sign-off
  run ran from a checkout of the commit with release-f's views instead
  (record, section 4). Run release-g repeats the build by `make signoff`
  with the stamped ECO stages, which resume by the same command; its
  databases equal release-f's through the first ECO round, and it had not
  ended at this commit (`runs/2026-12-25-release-g.rst`).
- The block's own static drop exceeds the 1% of the 3% limit that the plan
  (section 14) keeps for the block (1.14% on `VDD` and 1.58% on `VSS` by
  sign-off), so the chip has less than 2% for its own grid (integration
  notes, section 6.2). The sign-off limit of 3% is met.
- Power and drop rest on the SRAM abstracts and the specification's SRAM
  figures, so they are estimates. Paths through the SRAMs rest on their
  typical-only views at SS and FF. The worst setup path at SS (+5.8 ps) is
  an input port path that touches no SRAM. The thinnest SRAM paths are the
  field memories' write data at SS (+14.8 and +23.5 ps) and hold into the
  macros at FF (+16.0 ps at worst), read from the sign-off run's endpoint
  table (release-f record, section 7).
- The netlist is not committed to `release/`. The Tulameen-LSS
  requirements ask for a Makefile that builds the hand-off views, the
  netlist among them (Deliverable), and put "committed PDK files,
  netlists, routed databases, GDS, SPEF or logs" out of scope (Out of
  scope). `make views` builds the netlist from a checkout, and the run
  record of release-f (section 5) lists it by size and SHA-256 with the
  GDS and both SPEFs.
- The rtl check leaves ten of the forward model's product registers
  (`u_forward.part[123]`, `[154]`, `[185]` and seven more) to its random
  runs on release 1.1's final database, and six product bits on version
  1.0's (closure record, section 3); they are compared over 64 runs of
  20,000 cycles, not proved.
- The design is 2.6 times the 50,000-cell estimate. The divider and the
  forward model run four pixels a cycle and are far over their estimates.
- Seven mutants survive (2 of 30 of the whole design, 5 of 20 of the
  control logic, against bars of 85% and 70%). Each is proved unable to
  change what the design reads from it, but on a hand-copied model of the
  RTL around it (`make survivor-proofs`), and two of the proofs rest on
  assumptions about the sequencer and the splat (`doc/design_review.rst`,
  section 2). No test can catch them, so the bench is unchanged. Whether
  mutant 100 is set aside depends on the command's proof time (11.1 s in
  the release run, stopped at 19 s in a second run).
- The scan-enable tree's buffers and their nets share names, so a netlist
  written before placement repair cannot be read by Yosys.
- Version 1.0's final database holds 1,463 RVT hold buffers and 23 other
  cells that its own cell list bars, because the ECO rounds did not bar the
  list (area record, section 3). Sign-off does not restrict RVT and passed;
  the ECO rounds now bar the list, and only release 1.1's flip-flop stage
  takes RVT cells, its scan flip-flops, on purpose.
- Release 1.1: the fractional-strength cells, which were to give most of
  the area, are barred again in synthesis because every netlist mapped with
  them missed setup once placed (area record, sections 10 and 11); the die
  goal is reached by utilisation alone (a first placement target of 63%
  since the RTL repairs, 62.3% before), which leaves less room for later repair; the RTL rewrites save
  no cell area with the whole-strength cells; the clock tree stage leaves
  the ungated tree's latest leaves (the divider's port registers at the
  east edge) up to 66 ps after the divider's gated leaves at FF (run nox,
  clock wires estimated from placement), which the hold repair meets only
  with buffers. The forward model's placement
  region failed in two runs (area record, section 5) and was not tried
  again; the forward model's proof rests on three steps
  argued by hand (the induction over corresponding registers, and that its
  cases cover every reachable share state). The mutant run of the new
  RTL leaves survivors 22, 25, 99, 104, 106 and 109; their hand-copied
  slice models (`tests/mutants`) now follow the release 1.1 lines and all
  six proofs pass, but survivor 99's holds only from the first reset on,
  and two of survivor 109's assumptions are argued from the RTL, not
  proved (design review, section 2).
- CI now runs the unit checks of release 1.1 (about 30 minutes more) and
  takes well over an hour at eight threads, against an aim of 20 minutes.
- The repaired relaxation: the gains at which it stays unfolded and
  reduces the area error rest on 10,560 runs of the reference model over
  eight tile classes, not on a proof, and gains between 0x48 and 0x60 were
  not run (specification, section 5.3). No test case now reaches an
  interior bound of the lane loop (section 5.4), so the bench no longer
  exercises those clamps.
- Mutant 15 (the divider's clock gate shut during reset) shows only from
  a random start in which the divider is busy and `own_divide` low at the
  first reset edge, so no test from a proper reset catches it. The
  power_up run starts from Verilator seed 3, which catches it (7 of 10
  seeds did in the mutant check's build); the catch rests on that seed
  (design review, section 2).
- The `BUSY` test reads `STATUS` from 10 cycles after the discarded beat
  and about every 8 cycles through a tile, so a `BUSY` that fell a few
  cycles late, or a glitch of a few cycles, would pass. Only the two-lane
  vectors are streamed; `tests/cases_l4/highlight` is not used.
- Release 1.1 meets its own power goal by 0.27 mW (89.77 against
  90.04 mW) only after the flip-flop stage: before the power and
  flip-flop stages p14b read 90.22 mW. The share of the repaired
  relaxation in the rise was not measured apart. The flip-flop stage
  leaves 13,893 RVT scan flip-flops, which the cell list otherwise bars,
  with their paths down to the design's worst slack.
- p14b's worst pin slew is 287.5 ps at SS against the limit of 288 ps
  (`_166801_/A1`), with 0.5 ps of margin. The forward model's share paths had no
  margin in its placement either (-27.6 ps after the clock tree stage, met
  after the first ECO round). The forward model is placed in the channels
  between the field and target memories, so its clock tree crosses them:
  one net needed the clock split stage after routing.
- The ECO scripts repeat one another's session set-up and put-back loops
  (`eco_power.tcl`, `eco_swap.tcl` and `eco_flops.tcl`; `eco_clock.tcl`
  and `eco.tcl`). Sharing them would change every stage's stamp after the
  release database was built from them, so it is left for a rebuild.
- The scan stitch still puts the `scan_out` buffers beside the chains'
  last flip-flops, 100 to 155 um from their pins; the port-buffer stage
  adds a buffer at each such pin after routing, so the chains' last wires
  carry two buffers.
- p14b was not built by one `make signoff` from a clean checkout. A clean
  checkout of `45806cd` rebuilt its flow to GDS (`make gds NUM_CORES=8
  ROUTE_CORES=12`) with the same DEF, netlist, SPEF and GDS but for their
  dates; its ECO stages, views and sign-off were not run (record, section
  13). Its
  stages to GDS ran by `make gds` in an earlier session, the ECO stages by
  name, and the views, own checks, sign-off run (with `--record`, which
  the `signoff-run` target does not pass) and views check after them. The
  first clock split stopped on a script error and ran again, the power
  stage ran three times and the flip-flop stage four times before their
  results (record, sections 8, 9 and 12).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the unit checks, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make unit-checks` | the divider's unit test with exact ties and saturation, and the divider, integrator and forward model proofs against version 1.0 (the forward model's with its stage registers taken out), each with damaged copies that must fail |
| `make signoff` | the release build: from a clean checkout, the whole flow to GDS, the ECO stages, the hand-off views, the own checks, the complete `signoff run` and the views check (hours; outside CI) |
| `make place`, `cts`, `grt`, `route`, `gds` | the flow up to each stage under `build/flow` (`WORK=` another folder) |
| `make eco`, `eco2`, `eco-clock`, `eco-swap`, `eco3`, `eco-power`, `eco-ports`, `eco-flops` | setup, hold, slew and capacitance repair on the routed database (flow variants `eco` and `eco2`), the split of clock nets still over the slew limit (`eco2c`), the Vt swap of drivers still over a limit (`eco3`), a third round with its swap (`eco4`, `eco5`), SLVT cells with setup slack back to LVT (`eco6`), a buffer at the pin of outputs with far drivers (`eco7`), and LVT scan flip-flops with setup slack to RVT (`eco8`, the final database) |
| `make own-checks` | utilisation and strip density, clock report, SLVT share, scan flush, reset X-check, power and IR |
| `make views`, `views-check`, `release-views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/views`, their check against the sign-off timing, and the copy of the text views into `release/` |
| `make vectors`, `bench` | the bench vectors from the reference model, and the bench through `signoff` |
| `make picture` | the README's picture from a database |
| `openroad -exit -python scripts/area_table.py --odb DB` | cell area of a database by unit and kind (`--all` for a synthesised one) |
| `make survivor-proofs` | the proofs that the surviving mutants change nothing that the design reads, and their damaged copies, which must fail (SymbiYosys) |

`make signoff NUM_CORES=7 ROUTE_CORES=12` in a clean checkout rebuilds
version 1.0; at these thread counts the stages before the ECO rounds gave
the same databases bit for bit in two clean runs (release-f record, section
2). A build that stops part way is resumed by the same `make signoff`. The
stages to GDS are redone only where an input is newer, and each ECO round and
swap stage keeps a stamp (`stage.stamp` beside its database) of the SHA-256
of its starting database, scripts and settings and of its outputs, so that
it is run again only when one of them differs.

`.ci/run` installs what it needs and calls `make ci`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it counts as signed off. The flow uses
OpenROAD-flow-scripts with Yosys (`read_slang`), OpenROAD and the ASAP7 kit in
`$FLOW_HOME`. The bench, the scan flush and the power workload use Verilator,
the reset X-check Icarus Verilog, the reference model Python 3 with
pytest, and the survivor proofs SymbiYosys with ABC's PDR engine.

The block is flat, so there is no hierarchy to time flat and no flat-timing
script.
