# Tulameen-LSS

Tulameen-LSS is the light-steering phase solver of an HDR dual-modulation
projector processor. For each 64 x 64-pixel tile of target light it warps a
32 x 32-vertex mesh so that each cell's area follows its light, integrates the
mesh into a wrapped phase pattern for the phase modulator, simulates the
blurred field that pattern produces, and sends min(1, target/field) to the
amplitude modulator. It is one flat hard macro, `tulameen_lss`, on ASAP7 at
1.0625 GHz, built here with two relaxation lanes and eight SRAM macros.

![Placed block, run place-b](doc/figures/placed.png)

The picture shows run place-b after detailed placement (254.9 x 196.0 um
core), drawn by `make picture`. Lane 0 is blue and lane 1 green, each in its strip with its mesh bank
at the south end. The forward model is orange, the divider red, the
integrator purple, the loader brown and the control yellow. Grey cells are
logic that synthesis left without a unit name. The dark boxes are the SRAM
macros.

## Status

The block is placed, not routed, and is not signed off. The RTL passes its
testbench bit-exact against the reference model, and placed setup timing is
met at SS after a repair pass. No clock tree, routing, GDS or complete
`signoff` run exists yet.

The following table gives the targets of the specification against what was
measured. The bench and mutant figures come from the `signoff` runs at commit
`a9c352c` and later, and the placement figures from run place-b, which
`make place placed-timing` at commit `f4f4a70` reproduces exactly.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | setup WNS +0.19 ps, TNS 0 after a repair pass on the placed database, ideal clocks | place-b |
| Lane loop, every lane | met, no exception | SS +180 and +178 ps, FF +511 and +495 ps (lanes 0 and 1), placed | place-b |
| Constraints | `signoff --early` | lock, placement, exceptions, constrained and sdc pass | place-b |
| Iteration length | at most 1024/N + 48 = 560 cycles | 556 cycles | bench `+test=workload` |
| Vertex rate | one per lane per cycle | 0.992 per lane per cycle over relaxation | bench `+test=workload` |
| Bit-exact outputs | against the Python model | all 11 bench runs pass | `signoff --only lock,design,bench` |
| Mutants | 26 of 30 and 14 of 20 | pass | `signoff --only mutants` |
| Placed cells | about 50,000 (estimate) | 123,622 plus 7,643 taps | place-b |
| Utilisation | at least 56%, routed | 50% placed | place-b |
| Outline | 1.3 : 1 | 254.9 x 196.0 um core (1.30) | place-b |
| SLVT share | at most 25% | 0.25% | place-b |
| Scan | 16 chains within 10% | 16 chains of 986 to 987 flip-flops, 15,785 in all | place-b |
| Hold at FF, IR drop, DRC, LVS | sign-off | not run | |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model and its
vectors, the full-size RTL, the top-level testbench with its mutants, the
choice of `LANES` (`runs/2026-12-22-synth-lanes.rst`), and placement on the
designed floorplan with setup met after repair (`runs/2026-12-22-place.rst`).

Open:
- The design is 2.5 times the 50,000-cell estimate. The divider (about
  15,000 cells) and the forward model (about 33,000) are far over their
  estimates, because both run four pixels a cycle.
- Clock tree, routing, GDS, hand-off views and a complete `signoff` run.
- The routed utilisation target of 56% is not yet shown. The core is sized
  for 50% at first placement, and the growth after placement has not been
  measured (plan, section 13).
- No RTL freeze, coverage, gate-level simulation, equivalence, crossings,
  power or IR figures yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants through `signoff`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make vectors` | writes the bench vectors from the reference model |
| `make bench` | runs the testbench through `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make placed-timing` | setup at SS after a repair pass on a copy of the placed database, and the loop slack of each lane |
| `make check-placed check-floorplan` | the constraint, supply, floorplan and scan checks on a placed database |

`.ci/run` installs what it needs and calls `make ci`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD-flow-scripts
with Yosys (`read_slang`), OpenROAD and the ASAP7 kit in `$FLOW_HOME`, and the
bench uses Verilator. The reference model needs Python 3 and pytest.
