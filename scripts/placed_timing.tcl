# ============================================================================
# placed_timing.tcl
# Setup at SS on a placed database after a repair pass
# ============================================================================

# PLACED_ODB=DB PLACED_OUT=STEM openroad -exit scripts/placed_timing.tcl
# The flow repairs setup only after the clock tree. This pass runs the same
# repair on a copy of the placed database, with ideal clocks, so that long
# paths of the RTL show before the tree is built.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
              fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$name.lef
}
foreach flavour {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach ram {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$ram.lib
}

read_db $::env(PLACED_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
estimate_parasitics -placement

# Before repair
puts "placed, before repair"
report_worst_slack -max
report_tns

# Repair as after the clock tree
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70
puts "placed, after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 400 -format end > $::env(PLACED_OUT)_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $::env(PLACED_OUT)_paths.txt
write_db $::env(PLACED_OUT).odb
