# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 200 MHz with coinciding edges.
create_clock -name clk      -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 56 [get_clocks axil_clk]
set_clock_uncertainty -hold   8 [get_clocks axil_clk]

# The 20 ps pin-to-pin skew between the clocks is added on the crossings,
# which in this mode are the lockup latches.
set_clock_uncertainty -from clk      -to axil_clk -setup 76
set_clock_uncertainty -from clk      -to axil_clk -hold  28
set_clock_uncertainty -from axil_clk -to clk      -setup 48
set_clock_uncertainty -from axil_clk -to clk      -hold  28

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Signal slews stay within 90% of the 320 ps that the cell tables reach, so
# that flat chip timing with other parasitics does not cross the tables' edge.
set_max_transition 288 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [get_ports target_tready]
set_load  5 [get_ports {phase_tdata[*] phase_tvalid phase_tlast phase_tuser[*]}]
set_load  5 [get_ports {amp_tdata[*] amp_tvalid amp_tlast amp_tuser[*]}]
set_load  5 [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_load  5 [get_ports irq]
set_load  5 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ports, clk
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin against the clock of the logic
# behind it and keeps 2 ns of the period outside the block.
set core [at_mean_arrival clk]

# scan_en is timed like the other inputs, so that its tree settles within
# the tester's cycle at the switch to capture and holds at every flop.
set inputs  [get_ports {target_tdata[*] target_tvalid target_tuser[*] target_tlast phase_tready amp_tready
                        scan_in[*] scan_en}]
set outputs [get_ports {target_tready phase_tdata[*] phase_tvalid phase_tlast phase_tuser[*]
                        amp_tdata[*] amp_tvalid amp_tlast amp_tuser[*] scan_out[*]}]

set_input_delay  {*}$core -max 2000 $inputs
set_input_delay  {*}$core -min    0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min    0 $outputs

# ----------------------------------------------------------------------------
# Ports, axil_clk
# ----------------------------------------------------------------------------

set regs [at_mean_arrival axil_clk]

set axil_in  [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
                         axil_araddr[*] axil_arvalid axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
                         axil_rresp[*] axil_rvalid irq}]

set_input_delay  {*}$regs -max 2000 $axil_in
set_input_delay  {*}$regs -min    0 $axil_in
set_output_delay {*}$regs -max 2000 $axil_out
set_output_delay {*}$regs -min    0 $axil_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and axil_rst_n are asynchronous and enter two-flop synchronisers.

# rst_n needs only a bound of one period
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
# rst_n has no hold check, being asynchronous
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n needs only a bound of one period
set_max_delay -ignore_clock_latency 5000 -from [get_ports axil_rst_n]
# axil_rst_n has no hold check, being asynchronous
set_false_path -hold -from [get_ports axil_rst_n]
