# ============================================================================
# forward_share_limits.tcl
# Share register limits as a one-output AIGER
# ============================================================================

# Environment: GATE (source file), OUT (ASCII AIGER file, with its input
# map in OUT.map)
set here [file dirname [info script]]

yosys read_slang $::env(GATE) --top lss_forward
yosys proc
yosys opt_clean
yosys opt_dff
yosys dffunmap
yosys expose -evert-dff t:\$dff
yosys opt_clean

yosys read_verilog $here/forward_share_limits.v
yosys hierarchy -top forward_share_limits
yosys flatten
yosys setundef -undriven -expose
yosys opt -fast
yosys tee -q -o $::env(OUT).stat stat

yosys techmap
yosys opt -fast
yosys aigmap
yosys write_aiger -zinit -ascii -map $::env(OUT).map $::env(OUT)
