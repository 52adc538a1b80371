# ============================================================================
# eco_ports.tcl
# Output ports far from their drivers get a buffer at the pin
# ============================================================================

# The scan stitch puts each scan_out buffer beside the last flip-flop of its
# chain, so on p14b 100 to 155 um of wire ran from the buffer to the pin.
# write_timing_model lumps that wire into the clock-to-output table at the
# macro's load, and the models read scan_out up to 12.6 ps early. Every
# output whose driver lies over LSS_PORT_WIRE_UM from its pin gets a BUFx4f
# at the pin, so that the long wire stays inside the macro.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {$::env(LSS_PORT_WIRE_UM) * $micron}]

# Pin centre, pulled 1.5 um into the core
proc lss_pin_site {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [[ord::get_db_block] getCoreArea]
    set inset [expr {int(1.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

set far {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [lss_pin_site $bterm] px py
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found dx dy
            if {abs($dx - $px) + abs($dy - $py) > $reach} {
                lappend far [list $bterm $px $py]
            }
        }
    }
}
if {[llength $far] == 0} {
    error "eco_ports: no output over $::env(LSS_PORT_WIRE_UM) um from its driver"
}

set masters [dict create]
set signatures [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] 1
}

remove_fillers
global_route -start_incremental

set count 0
foreach entry $far {
    lassign $entry bterm px py
    set net [$bterm getNet]
    incr count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {double($px) / $micron}] [expr {double($py) / $micron}]] \
        -buffer_name eco_port_$count -net_name eco_port_net_$count
    puts [format "eco_ports: %s, buffer at (%.2f, %.2f) um" [$bterm getName] \
        [expr {double($px) / $micron}] [expr {double($py) / $micron}]]
}

# Only the new buffers are legalised.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $signatures [$net getName]] && [dict get $signatures [$net getName]] eq [lsort $pins]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco_ports: $count buffers, $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_ports.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
