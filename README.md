# Tulameen-LSS

Tulameen-LSS is the light-steering phase solver of an HDR dual-modulation
projector processor. For each 64 x 64-pixel tile of target light it warps a
32 x 32-vertex mesh so that each cell's area follows its light, integrates the
mesh into a wrapped phase pattern for the phase modulator, simulates the
blurred field that pattern produces, and sends min(1, target/field) to the
amplitude modulator. It is one flat hard macro, `tulameen_lss`, on ASAP7 at
1.0625 GHz, built here with two relaxation lanes and eight SRAM macros.

![Routed block, run release-e](doc/figures/routed.png)

The picture shows the cells of the final database of run release-e
(241.9 x 185.8 um core), drawn by `make picture`. Registers carry their unit's name, and
every other cell takes the unit that most of its nearest named neighbours on
signal and clock nets have. Lane 0 is blue and
lane 1 green, each in its strip with its mesh bank at the south end. The
forward model is orange, the divider red, the integrator purple, the loader
brown and the control yellow. Grey cells (18, 0.01%) have no unit, white is
fill, and the dark boxes are the SRAM macros.

## Status

The block is signed off: run release-e's complete sign-off run, from commit
`c41aca1` with the lock compared, ends SIGNOFF PASS (30 checks pass, four
are not applicable, `signoff/pending` is empty), and every own check passes
on the same database. `signoff run --release` on the same database, from a
checkout of `b60599d` (records only after `c41aca1`), also ends SIGNOFF
PASS (31 pass, three not applicable; run record, section 6). Release-e is
the third ECO round and its swap stage (`make eco3`) on the database of run
release-d, which ran the first two ECO rounds and the first swap stage on
run release-c's routed database; the run records
(`runs/2026-12-24-release-e.rst`, `runs/2026-12-24-release-d.rst`) say how
this differs from one `make signoff` from a clean checkout.

Version 1.0 is not yet declared. The views in `release/` are release-e's,
a release candidate that passes both runs; version 1.0 is the database of
one `make signoff` from a clean checkout, run release-f
(`runs/2026-12-24-release-f.rst`), which had not ended at this commit.

The following table gives the targets of the specification against what was
measured on run release-e, with its complete sign-off run, except where
another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | setup +4.2 ps at SS (one SRAM write-data pin, estimate), +134.1 ps at TT, +184.1 ps at FF | release-e, signoff `slack` |
| Hold | met at every corner, +6 ps kept for the chip | +19.0 ps at SS, +15.3 ps at TT, +9.5 ps at FF, both modes | release-e, signoff `slack` |
| Lane loop, every lane | met, no exception | SS +153.5 and +147.8 ps, FF +500.2 and +502.3 ps | release-e, loop-slack stage |
| Clock slew | 60 ps at TT | worst 38.3 ps | release-e, signoff `clocks` |
| Clocks matched | `axil_clk` with `clk` | -4.6 ps apart at SS, +2.6 ps at FF (own limit 30) | release-e, `make clock-report` |
| SRAM clocks | within 50 ps of their registers | worst +37.1 ps at SS | release-e, `make clock-report` |
| Pin slew | 288 ps in both SDCs | worst 284.7 ps at SS | release-e, signoff `electrical` |
| Pin capacitance | Liberty's limits | every pin within | release-e, signoff `electrical` |
| Iteration length | at most 1024/N + 48 = 560 cycles | 556 cycles | release-e, signoff `bench` |
| Vertex rate | one per lane per cycle | 0.992 per lane per cycle over relaxation | release-e, signoff `bench` |
| Bit-exact outputs | against the Python model | all bench runs on RTL (16 items) and on both netlists (24 items) | release-e, signoff `bench`, `gatesim` |
| RTL against netlist | registers matched | pass, six product bits on random runs | release-e, signoff `rtl` |
| Coverage | 90% of lines and branches | pass, one exclusion | release-e, signoff `coverage` |
| Utilisation | at least 56%, routed | 57.1% | release-e, `make check-floorplan` |
| Outline | 1.3 : 1, die at most 47,600 um2 | 241.9 x 185.8 um core (1.302), die 244.08 x 187.92 um (45,868 um2) | release-e |
| SLVT share | at most 25% | 0.54% of logic cell area | release-e, `make vt-share` |
| Scan | 16 chains within 10% | 16 chains of 984 to 985 flip-flops, all flush | release-e, `make scan-flush` |
| Static IR drop | 3% a rail | 1.14% VDD, 1.58% VSS by sign-off; 1.08% VDD, 1.54% VSS by `make power-ir` (estimates) | release-e, signoff `ir`, `make power-ir` |
| Power | at the workload | 90.0 mW by sign-off, which adds the SRAM figures to the SRAM Liberty share; 62.8 mW by `make power-ir`, of which 40 mW SRAMs (estimates) | release-e, signoff `power`, `make power-ir` |
| LVS, routing, DRC | kit deck | pass, pass, pass | release-e, signoff |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC | built; committed views equal the build (5 of 5); views check: Liberty setup and hold within 0.000 ps of the block's own timing, clock-to-output within 4.42 ps (run record, section 5) | release-e, `make views`, signoff `rebuilt` |

## Closed and open

Closed: the specification, the review table, the bit-exact reference
model, the RTL with its two register-naming changes (plan, section 16), the
testbench with its coverage and mutants, placement, clock trees, routing,
the ECO stages and GDS of the full block, sign-off (SIGNOFF PASS with the
lock compared, `runs/signoff.csv` recorded from it), the hand-off hold
margin of +6 ps and slew limit of 288 ps, every own check on the final
database, and the hand-off views.

Open:
- Version 1.0: the clean rebuild (run release-f, `make signoff
  NUM_CORES=7 ROUTE_CORES=12` from a clean checkout of `b60599d`) had not
  ended at this commit, so the release is not declared (run record of
  release-f). Its views will differ from release-e's Liberty models, so
  they are committed before its sign-off and `--release` runs.
- The final database was not built by one `make signoff` from a clean
  checkout. Release-e's third ECO round ran on release-d's database, whose
  first two rounds ran before the ECO read the SPEF ahead of the SDC, and
  release-d reused release-c's routed database; the stages ran as separate
  make targets in one checkout (run records of release-d and release-e,
  section 1). A clean `make signoff` of this commit runs all three rounds
  with the current script and would give another database.
- The block's own static drop exceeds the 1% of the 3% limit that the plan
  (section 14) keeps for the block (1.14% on `VDD` and 1.58% on `VSS` by sign-off), so the chip has less than 2%
  for its own grid (integration notes, section 6.2). The sign-off limit of
  3% is met.
- The netlist is not committed to `release/`, since the project commits no
  netlist; it is listed by size and checksum in the run record with the GDS
  and both SPEFs.
- The rtl check leaves six bits of the forward model's products on its
  random runs (closure record, section 3).
- Setup at SS (+4.2 ps) rests on the SRAMs' typical-only timing views at an
  SRAM write-data pin, so it is an estimate.
- The design is 2.6 times the 50,000-cell estimate. The divider and the
  forward model run four pixels a cycle and are far over their estimates.
- The control mutant bar is met exactly (14 of 20). The survivors showed no
  difference at the ports in a side-by-side bench, and the reasons found are
  in `doc/design_review.rst`, section 2. They are not proved equivalent.
- The scan-enable tree's buffers and their nets share names, so a netlist
  written before placement repair cannot be read by Yosys.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | the release build: from a clean checkout, the whole flow to GDS, the three ECO rounds and swap stages, the hand-off views, the own checks, the complete `signoff run` and the views check (hours; outside CI) |
| `make place`, `cts`, `grt`, `route`, `gds` | the flow up to each stage under `build/flow` (`WORK=` another folder) |
| `make eco`, `eco2`, `eco-swap`, `eco3` | setup, hold, slew and capacitance repair on the routed database (flow variants `eco` and `eco2`), the Vt swap of drivers still over a limit (`eco3`), and a third round with its swap (`eco4`, `eco5`) |
| `make own-checks` | utilisation and strip density, clock report, SLVT share, scan flush, reset X-check, power and IR |
| `make views`, `views-check`, `release-views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/views`, their check against the sign-off timing, and the copy of the text views into `release/` |
| `make vectors`, `bench` | the bench vectors from the reference model, and the bench through `signoff` |
| `make picture` | the README's picture from a database |

`.ci/run` installs what it needs and calls `make ci`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it counts as signed off. The flow uses
OpenROAD-flow-scripts with Yosys (`read_slang`), OpenROAD and the ASAP7 kit in
`$FLOW_HOME`. The bench, the scan flush and the power workload use Verilator,
the reset X-check Icarus Verilog, and the reference model Python 3 with
pytest.

The block is flat, so there is no hierarchy to time flat and no flat-timing
script.
