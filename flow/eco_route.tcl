# ============================================================================
# eco_route.tcl
# Detailed routing of the nets that the ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
if {![grt::have_routes]} {
    error "eco_route: the ECO database holds no global routes"
}

# Detailed routing, antennas and fill
proc lss_detailed_route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# A pin beside a cell that the ECO placed can lose every access point to the
# old wires of its own net, which the ECO did not touch, and the router then
# stops with DRT-1231. The pin's net is read from this run's log, its wires
# are taken out, and the route starts again, at most three times.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {lss_detailed_route} message]} {
        break
    }
    set pins {}
    if {[file exists $log_file]} {
        set stream [open $log_file r]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
        close $stream
    }
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt > 3} {
        error $message
    }
    set pin [lindex $pins end]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_route: no instance $inst_name for DRT-1231"
    }
    set net [[$inst findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco_route: attempt $attempt stopped on $pin, net [$net getName] to route again"
}
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
filler_placement $::env(FILL_CELLS)
global_connect
source flow/connect_held.tcl
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
