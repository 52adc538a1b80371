# Tulameen-LSS

Tulameen-LSS is the light-steering phase solver of an HDR dual-modulation
projector processor. For each 64 x 64-pixel tile of target light it warps a
32 x 32-vertex mesh so that each cell's area follows its light, integrates the
mesh into a wrapped phase pattern for the phase modulator, simulates the
blurred field that pattern produces, and sends min(1, target/field) to the
amplitude modulator. It is one flat hard macro, `tulameen_lss`, on ASAP7 at
1.0625 GHz, built here with two relaxation lanes and eight SRAM macros.

![Routed block, run release-c](doc/figures/routed.png)

The picture shows the cells of the final database of run release-c
(241.9 x 185.8 um core), drawn by `make picture`. Registers carry their unit's name, and
every other cell takes the unit that most of its nearest named neighbours on
signal and clock nets have. Lane 0 is blue and
lane 1 green, each in its strip with its mesh bank at the south end. The
forward model is orange, the divider red, the integrator purple, the loader
brown and the control yellow. Grey cells (18, 0.01%) have no unit, white is
fill, and the dark boxes are the SRAM macros.

## Status

The block is routed to GDS and not signed off, and version 1.0 is not
released. Run release-c (`make signoff NUM_CORES=7 ROUTE_CORES=12` from a
clean checkout of commit `6510ac1`, resumed at the ECO stage at `88e2bb1`)
ended after its first ECO round, and its complete sign-off run, from commit
`bbe7ade` with the lock compared, ends SIGNOFF FAIL: 27 checks pass, among them rtl, power, ir, DRC, LVS, gatesim, mutants and all nine faults, and slack, clocks and electrical fail. It misses setup by 1.2 ps
at one SRAM write-data pin, hold by up to 4.5 ps on one scan link at FF and
1.4 ps at TT, the 288 ps slew limit at two pins and Liberty's capacitance
limit at one pin. These are the misses that the second ECO round is built to
repair, and it was not run for lack of time (run record, section 3). Each
stands in `signoff/pending` with its figure. Every own check passes on the
same database.

The following table gives the targets of the specification against what was
measured on run release-c (record `runs/2026-12-24-release-c.rst`), with its complete sign-off
run release-c-signoff, except where another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | setup -1.2 ps at SS (one SRAM pin, estimate), +134.5 ps at TT, +183.2 ps at FF | release-c, signoff `slack` |
| Hold | met at every corner, +6 ps kept for the chip | -4.5 ps at FF, -1.4 ps at TT, +2.3 ps at SS (one scan link) | release-c, signoff `slack` |
| Lane loop, every lane | met, no exception | SS +154.0 and +147.9 ps, FF +500.4 and +502.4 ps | release-c, loop-slack stage |
| Clock slew | 60 ps at TT | one pin at 155.0 ps, the rest within | release-c, signoff `clocks` |
| Clocks matched | `axil_clk` with `clk` | -4.8 ps apart at SS, +2.4 ps at FF (own limit 30) | release-c, `make clock-report` |
| SRAM clocks | within 50 ps of their registers | worst +36.4 ps at SS | release-c, `make clock-report` |
| Pin slew | 288 ps in both SDCs | two pins over at SS, worst 301.1 ps | release-c, signoff `electrical` |
| Pin capacitance | Liberty's limits | one pin at 23.7 fF against 23.04 fF | release-c, signoff `electrical` |
| Iteration length | at most 1024/N + 48 = 560 cycles | 556 cycles | release-c, signoff `bench` |
| Vertex rate | one per lane per cycle | 0.992 per lane per cycle over relaxation | release-c, signoff `bench` |
| Bit-exact outputs | against the Python model | all bench runs on RTL (16 items) and on both netlists (24 items) | release-c, signoff `bench`, `gatesim` |
| RTL against netlist | registers matched | pass, six product bits on random runs | release-b's RTL fix, rtl3 (closure record) |
| Coverage | 90% of lines and branches | pass, one exclusion | release-c, signoff `coverage` |
| Utilisation | at least 56%, routed | 56.9% | release-c, `make check-floorplan` |
| Outline | 1.3 : 1, die at most 47,600 um2 | 241.9 x 185.8 um core (1.302), die 244.08 x 187.92 um (45,868 um2) | release-c |
| SLVT share | at most 25% | 0.53% of logic cell area | release-c, `make vt-share` |
| Scan | 16 chains within 10% | 16 chains of 984 to 985 flip-flops, all flush | release-c, `make scan-flush` |
| Static IR drop | 3% a rail | 1.08% VDD, 1.54% VSS (estimate) | release-c, `make power-ir` |
| Power | at the workload | 62.8 mW at TT, of which 40 mW SRAMs (estimate); signoff `power` passes | release-c, `make power-ir`, signoff |
| LVS, routing | kit deck | pass, pass | release-c, signoff |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC | built; committed views equal the build (5 of 5) | release-c, `make views`, signoff `rebuilt` |

## Closed and open

Closed: the specification, the review table, the bit-exact reference
model, the RTL with its two register-naming changes (plan, section 16), the
testbench with its coverage and mutants, placement, clock trees, routing,
the ECO stage and GDS of the full block, the rtl check, power and IR in the
sign-off, every own check on the final database, and the hand-off views.

Open:
- Not signed off. Release-c's sign-off misses setup by 1.2 ps, hold by
  4.5 ps, the slew limit at two pins, the capacitance limit at one pin and
  the clock slew limit at one register (`signoff/pending`, run record
  sections 4 and 5). The second ECO round, which repairs on the routed and
  extracted database, was not run on release-c, and a new `make signoff`
  from this commit runs both rounds.
- Version 1.0 is not released: `signoff run --release` needs a passing run
  whose figures are in `runs/signoff.csv`, and was not run.
- The hand-off hold margin of +6 ps (plan, section 17) is missed.
- The integration notes give release-c's die, pins, orientations and supply
  straps, while their timing, power and scan figures are still rebuild-a's.
- The views check (`make views-check`) was not run on release-c.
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
| `make signoff` | the release build: from a clean checkout, the whole flow to GDS, both ECO rounds, the hand-off views, the own checks, the complete `signoff run` and the views check (hours; outside CI) |
| `make place`, `cts`, `grt`, `route`, `gds` | the flow up to each stage under `build/flow` (`WORK=` another folder) |
| `make eco`, `eco2` | setup, hold and slew repair on the routed database, as the flow variants `eco` and `eco2` |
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
