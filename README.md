# Tulameen-LSS

Tulameen-LSS is the light-steering phase solver of an HDR dual-modulation
projector processor. For each 64 x 64-pixel tile of target light it warps a
32 x 32-vertex mesh so that each cell's area follows its light, integrates the
mesh into a wrapped phase pattern for the phase modulator, simulates the
blurred field that pattern produces, and sends min(1, target/field) to the
amplitude modulator. It is one flat hard macro, `tulameen_lss`, on ASAP7 at
1.0625 GHz, built here with two relaxation lanes and eight SRAM macros.

![Routed block, run rebuild-a](doc/figures/routed.png)

The picture shows the cells of the final database of run rebuild-a (245.2 x
188.5 um core), drawn by `make picture`. Lane 0 is blue and lane 1 green,
each in its strip with its mesh bank at the south end. The forward model is
orange, the divider red, the integrator purple, the loader brown and the
control yellow. Grey cells are logic that synthesis left without a unit name,
white is fill, and the dark boxes are the SRAM macros.

## Status

Version 1.0 is not yet released. Its release run, release-c, is `make
signoff NUM_CORES=7 ROUTE_CORES=12` from a clean checkout of commit
`6510ac1` (record `runs/2026-12-23-closure.rst`): it has placed, clocked and
routed the block with no routing violation, every lane meets its loop at
both corners on the routed database, and the rtl check passes on its
synthesised netlist. Its ECO stage stopped once on GRT-0703 and was resumed
at commit `88e2bb1`, and the second ECO round buffers the hold endpoints
that the repair leaves (commit `dc194c7`). Until its sign-off ends, the
latest complete sign-off is that of run rebuild-a (commit `34938d3`), which
ends SIGNOFF OPEN, and the table below gives rebuild-a's figures.

The following table gives the targets of the specification against what was
measured on run rebuild-a with its sign-off runs, except where another run
is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | setup +3.9 ps at SS, +127.2 ps at TT, +179.0 ps at FF | rebuild-a, signoff |
| Hold | met at every corner | +2.4 ps at FF, +16.4 ps at SS, in func and shift | rebuild-a, signoff |
| Lane loop, every lane | met, no exception | SS +109.6 and +80.5 ps, FF +461.2 and +458.1 ps | rebuild-a, `make loop-slack-routed` |
| Port skew | 5% or 30 ps of the mean | `clk` 36.0 ps at SS, 38.8 ps at FF (limit 47.1), `axil_clk` 7.3 ps | rebuild-a, signoff `clocks` |
| Clock slew | 60 ps at TT | 24.0 ps | rebuild-a, signoff `clocks` |
| Clocks matched | `axil_clk` with `clk` | 14.2 ps apart at SS, 11.8 ps at FF (own limit 30) | rebuild-a, `make clock-report` |
| Pin slew | Liberty's 320 ps | worst 305.8 ps at SS, 319.6 ps at FF | rebuild-a, signoff `electrical` |
| Iteration length | at most 1024/N + 48 = 560 cycles | 556 cycles | signoff `goals` |
| Vertex rate | one per lane per cycle | 0.992 per lane per cycle over relaxation | bench `+test=workload` |
| Bit-exact outputs | against the Python model | all 12 runs on RTL, synthesised and final netlists | signoff `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | signoff `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 14 of 20 | signoff `mutants` |
| Cells | about 50,000 (estimate) | 134,867 placed, 1.1958e5 logic cells without buffers and ties | rebuild-a, signoff `size` |
| Utilisation | at least 56%, routed | 56.5% | rebuild-a, `make check-floorplan` |
| Outline | 1.3 : 1 | 245.2 x 188.5 um core (1.30) | rebuild-a |
| SLVT share | at most 25% | 0.96% of cells, 0.78% of area | rebuild-a, `make vt-share` |
| Scan | 16 chains within 10% | 16 chains of 986 to 987 flip-flops, all flush | rebuild-a, `make scan-flush` |
| Static IR drop | 3% a rail | 0.95% VDD, 0.90% VSS (estimate) | rebuild-a, `make power-ir` |
| Power | at the workload | 63.3 mW at TT, of which 40 mW SRAMs (estimate) | rebuild-a, `make power-ir` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | pass, pass, no rules in the kit | rebuild-a, signoff |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC | built and read back (430 ports, 585 arc sets a corner) | rebuild-a, `make views views-check` |

## Closed and open

Closed: the specification, the review table, the bit-exact reference model,
the full-size RTL (frozen), the testbench with 100% coverage and its mutants,
placement, clock trees, routing, the ECO and GDS of the full block, complete
sign-off runs in both modes, the project's own checks on the final database,
the hand-off views, and `make signoff` from a clean checkout in one run.

Open:
- The release run release-c has no sign-off yet, so the block is not signed
  off and the hand-off views in `release/` are not yet committed.
- On rebuild-a, hold at FF is +2.4 ps and the worst pin slew at FF is 0.4 ps
  inside Liberty's limit. The specification now asks for +6 ps and 288 ps
  (plan, section 17), which rebuild-a misses.
- The rtl check passes on release-c's synthesised netlist, with six bits of
  the forward model's products resting on its random runs
  (`runs/2026-12-23-closure.rst`, section 3).
- The design is 2.7 times the 50,000-cell estimate. The divider and the
  forward model run four pixels a cycle and are far over their estimates.
- The control mutant bar is met exactly (14 of 20). The eight survivors
  showed no difference at the ports in a side-by-side bench, and the
  reasons found are in `doc/design_review.rst`, section 2. They are not
  proved equivalent. One caught mutant is caught only from a random start.
- The scan-enable tree's buffers and their nets share names, so a netlist
  written before placement repair cannot be read by Yosys.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO stage, the complete `signoff run` and the own checks (hours; outside CI) |
| `make place`, `cts`, `grt`, `route`, `gds` | the flow up to each stage under `build/flow` (`WORK=` another folder) |
| `make eco` | setup, hold and slew repair on the routed database, as the flow variant `eco` (`ECO_VARIANT=` another name) |
| `make own-checks` | utilisation and strip density, loop slack, clock report, SLVT share, scan flush, reset X-check, power and IR, and the views with their check |
| `make views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC for chip integration, in `build/views` |
| `make vectors`, `bench` | the bench vectors from the reference model, and the bench through `signoff` |
| `make picture` | the README's picture from a database |

`.ci/run` installs what it needs and calls `make ci`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it counts as signed off. `signoff/pending` is empty: no
check of the command is set aside. The flow uses OpenROAD-flow-scripts with Yosys
(`read_slang`), OpenROAD and the ASAP7 kit in `$FLOW_HOME`. The bench, the
scan flush and the power workload use Verilator, the reset X-check Icarus
Verilog, and the reference model Python 3 with pytest.

The block is flat, so there is no hierarchy to time flat and no flat-timing
script.
