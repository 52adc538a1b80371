# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period  941 [get_ports clk]
create_clock -name axil_clk -period 1882 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 56 [get_clocks axil_clk]
set_clock_uncertainty -hold   8 [get_clocks axil_clk]

# axil_clk is clk divided by two in the chip, with coinciding rising edges, so
# the two are timed together. The chip holds their pin-to-pin skew within
# 20 ps, which is added to the capture clock's uncertainty on the crossings.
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
# Scan enable
# ----------------------------------------------------------------------------

# Sign-off holds scan_en low in this mode, because its port-skew rule would
# otherwise take every scan flip-flop as a port register. The shift mode
# times scan_en. The flow leaves it free so that timing repair also sees the
# shift paths and the scan-enable tree and fixes their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# Target stream, clk
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set target_in  [get_ports {target_tdata[*] target_tvalid target_tuser[*] target_tlast}]
set target_out [get_ports target_tready]

set_input_delay  {*}$core -max 470 $target_in
set_input_delay  {*}$core -min   0 $target_in
set_output_delay {*}$core -max 470 $target_out
set_output_delay {*}$core -min   0 $target_out

# ----------------------------------------------------------------------------
# Phase stream, clk
# ----------------------------------------------------------------------------

set phase_in  [get_ports phase_tready]
set phase_out [get_ports {phase_tdata[*] phase_tvalid phase_tlast phase_tuser[*]}]

set_input_delay  {*}$core -max 380 $phase_in
set_input_delay  {*}$core -min   0 $phase_in
set_output_delay {*}$core -max 380 $phase_out
set_output_delay {*}$core -min   0 $phase_out

# ----------------------------------------------------------------------------
# Amplitude stream, clk
# ----------------------------------------------------------------------------

set amp_in  [get_ports amp_tready]
set amp_out [get_ports {amp_tdata[*] amp_tvalid amp_tlast amp_tuser[*]}]

set_input_delay  {*}$core -max 420 $amp_in
set_input_delay  {*}$core -min   0 $amp_in
set_output_delay {*}$core -max 420 $amp_out
set_output_delay {*}$core -min   0 $amp_out

# ----------------------------------------------------------------------------
# Register interface, axil_clk
# ----------------------------------------------------------------------------

set regs [at_mean_arrival axil_clk]

set axil_in  [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
                         axil_araddr[*] axil_arvalid axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
                         axil_rresp[*] axil_rvalid irq}]

set_input_delay  {*}$regs -max 850 $axil_in
set_input_delay  {*}$regs -min   0 $axil_in
set_output_delay {*}$regs -max 850 $axil_out
set_output_delay {*}$regs -min   0 $axil_out

# ----------------------------------------------------------------------------
# Scan ports, clk
# ----------------------------------------------------------------------------

# The scan pins carry no functional data. scan_in and scan_out get half the
# clk period outside the block, as the widest functional budget. scan_en
# comes from a register of the chip's test controller beside the block and
# gets 50 ps outside, leaving the period to its tree to every scan flop.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 470 $scan_in
set_input_delay  {*}$core -min   0 $scan_in
set_output_delay {*}$core -max 470 $scan_out
set_output_delay {*}$core -min   0 $scan_out

set_input_delay  {*}$core -max  50 [get_ports scan_en]
set_input_delay  {*}$core -min   0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and axil_rst_n are asynchronous and enter two-flop synchronisers.

# rst_n needs only a bound of one period
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
# rst_n has no hold check, being asynchronous
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n needs only a bound of one period
set_max_delay -ignore_clock_latency 1882 -from [get_ports axil_rst_n]
# axil_rst_n has no hold check, being asynchronous
set_false_path -hold -from [get_ports axil_rst_n]
