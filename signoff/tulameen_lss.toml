# ============================================================================
# tulameen_lss.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/tulameen_lss.limits.toml", "signoff/coverage.toml"]
design  = "design.json"

related_clocks = [["clk", "axil_clk"]]

# About 125,000 cells after the tree and hold repair, so the tools get four
# times their usual time-outs.
patience = 4

# The flow's work folder and the variant that holds the final database
# (base, or eco after timing repair on the routed database)
[vars]
work    = "build/flow"
variant = "base"

[files]
synth = "$work/results/asap7/tulameen_lss/base/1_2_yosys.v"
odb   = "$work/results/asap7/tulameen_lss/$variant/6_final.odb"
gds   = "$work/results/asap7/tulameen_lss/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Port budgets that the limits leave open
# ----------------------------------------------------------------------------

# The scan pins carry no functional data. scan_en comes from a register of
# the chip's test controller beside the block, and the other scan pins get
# half the clk period outside, the widest functional budget.
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.050]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# In shift mode the tester drives and strobes every pin at 200 MHz and keeps
# 2 ns of the 5 ns period outside the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchroniser of its clock"

# The shift mode leaves scan_en free, so the synchronisers' functional
# inputs are live there too.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "asynchronous reset pins, each into the two-flop synchroniser of its clock, with scan_en timed in the shift mode"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# Amplitudes are 12 bits in 16-bit lanes, and every response is OKAY or
# SLVERR, so these outputs are tied low (interface, sections 2 and 4).
[[allow]]
what   = "constant_output"
names  = [
          "amp_tdata[12]", "amp_tdata[13]", "amp_tdata[14]", "amp_tdata[15]",
          "amp_tdata[28]", "amp_tdata[29]", "amp_tdata[30]", "amp_tdata[31]",
          "amp_tdata[44]", "amp_tdata[45]", "amp_tdata[46]", "amp_tdata[47]",
          "amp_tdata[60]", "amp_tdata[61]", "amp_tdata[62]", "amp_tdata[63]",
          "axil_bresp[0]", "axil_rresp[0]"]
reason = "bits 15:12 of each amplitude lane are zero, and bit 0 of a response is zero for both OKAY and SLVERR"

# Writable registers are 16 bits wide at most and sit at word addresses (interface,
# section 4), so these inputs are not read.
[[allow]]
what   = "unread_input"
names  = [
          "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]",
          "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
          "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
          "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
          "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
          "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no writable register has bits above 15, so the upper write data and byte strobes are not read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock"

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------

# [[extra_bench]] entries of the testbench go here.

# ----------------------------------------------------------------------------
# Goals of release 1.1
# ----------------------------------------------------------------------------

# The same block in a smaller die, at no more power or drop than release 1.0
# (run release-f: 90.04 mW at the workload, worst rail 1.584% of VDD).
[[goal]]
figure = "release_die_area_um2"
value  = "die_area_um2"
max    = 40000

[[goal]]
figure = "utilisation_pct"
min    = 56

[[goal]]
figure = "power_mw"
max    = 90.04

[[goal]]
figure = "ir_drop_pct"
max    = 1.584

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# Each own check on a copy of its input damaged in the way it must catch

[[fault]]
name    = "crowded_lane_strip"
needs   = ["$work/results/asap7/tulameen_lss/$variant/6_final.odb"]
build   = "openroad -no_init -no_splash -exit -python tests/faults/crowd_lane_strip.py --odb $work/results/asap7/tulameen_lss/$variant/6_final.odb"
command = "make check-floorplan CHECK_ARGS=--routed PLACED=$work/results/asap7/tulameen_lss/$variant/6_final.odb NUM_CORES=3"
says    = "FAIL  lane_0: cell density"

[[fault]]
name    = "unconstrained_amp_outputs"
needs   = ["$work/results/asap7/tulameen_lss/base/3_3_place_gp.odb"]
build   = "sh tests/faults/drop_amp_delay.sh constraints/func.sdc"
command = "make check-placed PLACED=$work/results/asap7/tulameen_lss/base/3_3_place_gp.odb NUM_CORES=3"
says    = "unconstrained endpoints"

[[fault]]
name    = "slow_lane_loop"
needs   = ["$work/results/asap7/tulameen_lss/$variant/6_final.odb"]
build   = "sh tests/faults/cut_clock_period.sh constraints/func.sdc"
command = "python3 scripts/loop_slack.py --odb $work/results/asap7/tulameen_lss/$variant/6_final.odb --tree --threads 3"
says    = "VIOLATED"

[[fault]]
name    = "late_sram_clock"
needs   = ["$work/results/asap7/tulameen_lss/$variant/6_final.odb", "$work/results/asap7/tulameen_lss/$variant/6_final.spef"]
build   = "openroad -no_init -no_splash -exit -python tests/faults/delay_sram_clock.py --odb $work/results/asap7/tulameen_lss/$variant/6_final.odb"
command = "make clock-report CLOCK_ODB=$work/results/asap7/tulameen_lss/$variant/6_final.odb CLOCK_SPEF=$work/results/asap7/tulameen_lss/$variant/6_final.spef CLOCK_CORNERS=slow NUM_CORES=3"
says    = "FAIL  SRAM clock pins within 50 ps"

[[fault]]
name    = "slvt_heavy"
needs   = ["$work/results/asap7/tulameen_lss/$variant/6_final.odb"]
build   = "openroad -no_init -no_splash -exit -python tests/faults/slvt_swap.py --odb $work/results/asap7/tulameen_lss/$variant/6_final.odb"
command = "make vt-share VT_ODB=$work/results/asap7/tulameen_lss/$variant/6_final.odb"
says    = "FAIL  SLVT"

[[fault]]
name    = "cut_scan_chain"
needs   = ["$work/results/asap7/tulameen_lss/$variant/6_final.odb"]
build   = "openroad -no_init -no_splash -exit -python tests/faults/cut_scan_chain.py --odb $work/results/asap7/tulameen_lss/$variant/6_final.odb"
command = "make scan-flush SCAN_ODB=$work/results/asap7/tulameen_lss/$variant/6_final.odb NUM_CORES=3"
says    = "to fault_scan_tie"

[[fault]]
name    = "unreset_write_response"
patch   = "tests/faults/xcheck_bvalid_reset.patch"
command = "make xcheck"
says    = "1 outputs unknown after reset"

[[fault]]
name    = "stale_activity"
needs   = ["$work/results/asap7/tulameen_lss/$variant/6_final.odb", "$work/results/asap7/tulameen_lss/$variant/6_final.spef", "build/power_ir/workload.vcd"]
build   = "python3 tests/faults/power_stale_vcd.py build/power_ir/workload.vcd"
command = "python3 tests/faults/power_window.py build/power_ir/workload.vcd build/power_window.vcd && python3 scripts/power_ir.py --odb $work/results/asap7/tulameen_lss/$variant/6_final.odb --vcd build/power_window.vcd --out build/power_window --threads 3"
says    = "is below 95%"

[[fault]]
name    = "untimed_model_pin"
needs   = ["build/views/tulameen_lss_ss.lib", "build/views/tulameen_lss_ff.lib"]
build   = "python3 tests/faults/views_drop_arc.py --lib build/views/tulameen_lss_ss.lib"
command = "VIEWS_DIR=build/views sta -no_init -no_splash -exit scripts/views_check_lib.tcl"
says    = "arc sets and the FF model"

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# make release-views copies the text views of the release run into release/.

[[rebuilt]]
committed = "release/tulameen_lss.lef"
built     = "build/views/tulameen_lss.lef"

[[rebuilt]]
committed = "release/tulameen_lss_*.lib"
built     = "build/views/tulameen_lss_*.lib"

[[rebuilt]]
committed = "release/tulameen_lss_*.sdc"
built     = "build/views/tulameen_lss_*.sdc"
