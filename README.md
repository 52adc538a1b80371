# Tulameen-LSS

Tulameen-LSS is the light-steering phase solver of an HDR dual-modulation
projector processor. For each 64 x 64-pixel tile of target light it warps a
32 x 32-vertex mesh so that each cell's area follows its light, integrates the
mesh into a wrapped phase pattern for the phase modulator, simulates the
blurred field that pattern produces, and sends min(1, target/field) to the
amplitude modulator. It is one flat hard macro, `tulameen_lss`, on ASAP7 at
1.0625 GHz, built here with two relaxation lanes and eight SRAM macros.

![Routed block, run release-d](doc/figures/routed.png)

The picture shows the cells of the final database of run release-d
(241.9 x 185.8 um core), drawn by `make picture`. Registers carry their unit's name, and
every other cell takes the unit that most of its nearest named neighbours on
signal and clock nets have. Lane 0 is blue and
lane 1 green, each in its strip with its mesh bank at the south end. The
forward model is orange, the divider red, the integrator purple, the loader
brown and the control yellow. Grey cells (18, 0.01%) have no unit, white is
fill, and the dark boxes are the SRAM macros.

## Status

The block is routed to GDS and not signed off, and version 1.0 is not
released. Run release-d ran both ECO rounds and the Vt-swap stage on run
release-c's routed database (checkout of `6510ac1` fast-forwarded to
`c203c5e` and `82d460a`; run record `runs/2026-12-24-release-d.rst`,
section 1 says how this differs from one `make signoff` from a clean
checkout). Its complete sign-off run, from commit `33efaff` with the lock
compared, ends SIGNOFF FAIL: 28 checks pass, among them clocks, rtl, power,
ir, DRC, LVS, gatesim, mutants and all nine faults, and slack and electrical
fail. Setup misses by 11.8 ps at SS on nine paths from the `amp_tready` port,
which the ECO had read 25 ps better because it read the SDC before the
SPEF, and one output drives 23.58 fF against Liberty's 23.04 fF. Both stand
in `signoff/pending` with their figures. Hold (+9.5 ps at FF), the pin
slews, the clock pin slews and every own check pass on the same database.
A third ECO round, which reads the SPEF first and relieves outputs near
their capacitance limit, is the next run (release-e).

The following table gives the targets of the specification against what was
measured on run release-d, with its complete sign-off run, except where
another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | setup -11.8 ps at SS (nine port paths from `amp_tready`), +133.4 ps at TT, +183.6 ps at FF | release-d, signoff `slack` |
| Hold | met at every corner, +6 ps kept for the chip | +18.4 ps at SS, +14.9 ps at TT, +9.5 ps at FF, both modes | release-d, signoff `slack` |
| Lane loop, every lane | met, no exception | SS +153.6 and +147.8 ps, FF +500.2 and +502.3 ps | release-d, loop-slack stage |
| Clock slew | 60 ps at TT | worst 38.3 ps | release-d, signoff `clocks` |
| Clocks matched | `axil_clk` with `clk` | -4.4 ps apart at SS, +2.7 ps at FF (own limit 30) | release-d, `make clock-report` |
| SRAM clocks | within 50 ps of their registers | worst +37.0 ps at SS | release-d, `make clock-report` |
| Pin slew | 288 ps in both SDCs | worst 284.6 ps at SS | release-d, signoff `electrical` |
| Pin capacitance | Liberty's limits | one pin at 23.58 fF against 23.04 fF | release-d, signoff `electrical` |
| Iteration length | at most 1024/N + 48 = 560 cycles | 556 cycles | release-d, signoff `bench` |
| Vertex rate | one per lane per cycle | 0.992 per lane per cycle over relaxation | release-d, signoff `bench` |
| Bit-exact outputs | against the Python model | all bench runs on RTL (16 items) and on both netlists (24 items) | release-d, signoff `bench`, `gatesim` |
| RTL against netlist | registers matched | pass, six product bits on random runs | release-d, signoff `rtl` |
| Coverage | 90% of lines and branches | pass, one exclusion | release-d, signoff `coverage` |
| Utilisation | at least 56%, routed | 57.1% | release-d, `make check-floorplan` |
| Outline | 1.3 : 1, die at most 47,600 um2 | 241.9 x 185.8 um core (1.302), die 244.08 x 187.92 um (45,868 um2) | release-d |
| SLVT share | at most 25% | 0.54% of logic cell area | release-d, `make vt-share` |
| Scan | 16 chains within 10% | 16 chains of 984 to 985 flip-flops, all flush | release-d, `make scan-flush` |
| Static IR drop | 3% a rail | 1.08% VDD, 1.54% VSS (estimate) | release-d, `make power-ir` |
| Power | at the workload | 62.8 mW at TT, of which 40 mW SRAMs (estimate); signoff `power` passes at 90.0 mW, which adds the SRAM figures to the SRAM Liberty share (estimate) | release-d, `make power-ir`, signoff |
| LVS, routing, DRC | kit deck | pass, pass, pass | release-d, signoff |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC | built; committed views equal the build (5 of 5); views check passes | release-d, `make views`, `views-check`, signoff `rebuilt` |

## Closed and open

Closed: the specification, the review table, the bit-exact reference
model, the RTL with its two register-naming changes (plan, section 16), the
testbench with its coverage and mutants, placement, clock trees, routing,
the ECO stage and GDS of the full block, the rtl check, power and IR in the
sign-off, the clock slew and hold, the hand-off hold margin of +6 ps, every
own check on the final database, the hand-off views and their check.

Open:
- Not signed off. Release-d's sign-off misses setup by 11.8 ps on nine
  port paths and Liberty's capacitance limit at one output
  (`signoff/pending`, run record section 4). The ECO now reads the SPEF
  before the SDC and buffers outputs near their limit; its third round on
  release-d's database was started and its result is not yet judged.
- The final database was not built by one `make signoff` from a clean
  checkout: release-d reused release-c's routed database, whose stages'
  inputs have not changed since, and ran the ECO stages as separate make
  targets (run record, section 1).
- Version 1.0 is not released: `signoff run --release` needs a passing run
  whose figures are in `runs/signoff.csv`, and was not run.
- The integration notes give release-d's figures and release-c's die,
  pins, orientations and supply straps, which release-d keeps (its ECO
  stages move no pin or strap; `rebuilt` finds its LEF equal to
  release-c's).
- The block's own static drop, 1.14% on `VDD` and 1.58% on `VSS` in
  release-d's sign-off (1.08% and 1.54% by `make power-ir`, estimates),
  exceeds the 1% of the 3% limit that the plan (section 14) keeps for the
  block, so the chip has 1.86% and 1.42% rather than 2% for its own grid
  (integration notes, section 6.2). The sign-off limit of 3% is met.
- The netlist is not committed to `release/`, since the project commits no
  netlist; it is listed by size and checksum in the run record with the GDS
  and both SPEFs.
- The rtl check leaves six bits of the forward model's products on its
  random runs (closure record, section 3).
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
