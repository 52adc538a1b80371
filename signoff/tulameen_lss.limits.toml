# Tulameen-LSS sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# planned size: twice the estimate of 50,000 placed cells
cells = 100000

# corners are the kit's SS (0.63 V, 100 C), TT and FF, the defaults for asap7

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# static IR drop assumes these macro powers; the two-lane build has no
# 128x64 mesh bank (3 mW each in a four-lane build)
[power.macro_mw]
fakeram_256x64   = 4.0
fakeram_256x128  = 6.0

# functional clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.056]

# scan shift at the tester limit
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "axil_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.056]

# functional port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name      = "target_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "phase_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "amp_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.850]
load_ff   = 5

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# iteration bound: 1024/N + 48 cycles, with N printed by the bench
[[goal]]
figure = "iteration_margin_cycles"
value  = "1024 / bench_lanes + 48 - bench_iteration_cycles"
min    = 0

# outline: 1.3:1 at 56% utilisation of the routed design of the frozen RTL
# (cells with taps, fill and decap aside, plus macros), with the pin margin
[[goal]]
figure = "die_area_um2"
max    = 47600
