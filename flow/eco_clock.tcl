# ============================================================================
# eco_clock.tcl
# Clock nets whose routed wires break the slew limit, split on the routed
# database, with timing repair after the split
# ============================================================================

# On p14b's second round, clknet_5_13_0_gclk_forward (one BUFx12 in the
# channel left of the even field memory) fed ten leaf buffers in the two
# channels to its right. Its route went round the top of both field memories
# (about 200 um of wire), and the leaves read 281 to 298 ps at SS, 293 to
# 296 ps at FF, against the SDC's 288 ps, after the driver had taken its
# SLVT twin. The wire, not the driver, sets that slew, so the net is split:
# the loads of each clock net that read over LSS_ECO_SLEW_PS get a clock
# buffer of their own, placed at the load that lies nearest the others, so
# that it stands in their channel and not on a memory. The buffer's own
# delay stands in for part of the wire's, so their latency moves little.
# The stage repairs no timing: the SPEF still holds the split net's old
# wire, so no timing read in this session is true of it. The swap stage and
# the third round (eco.tcl) read the new extraction after the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The SPEF comes before the SDC and after it, as in eco.tcl.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(LSS_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
puts "eco_clock: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set slew_bound [expr {[info exists ::env(LSS_ECO_SLEW_PS)] ? $::env(LSS_ECO_SLEW_PS) : 270.0}]

# The loads over the bound, by clock net
set splits [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew eq ""} {
            error "eco_clock: no slew for $pin_name"
        }
        if {$slew > $slew_bound} {
            dict lappend splits [$net getName] [list $iterm $pin_name $slew]
        }
    }
}

# Pins and places of every net before the edits
proc lss_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getMaster]"
    }
    return [lsort $pins]
}

if {[dict size $splits] == 0} {
    set marker [open $::env(RESULTS_DIR)/eco_unchanged w]
    puts $marker "no clock pin over $slew_bound ps"
    close $marker
    puts "eco_clock: no clock pin over $slew_bound ps, the stage keeps its starting database"
    exit 0
}
file delete -force $::env(RESULTS_DIR)/eco_unchanged

set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [lss_net_signature $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set count 0
set split_pins {}
set buffers {}
dict for {net_name loads} $splits {
    # The load with the least summed distance to the others
    set best ""
    set best_sum 0
    foreach load $loads {
        lassign [[lindex $load 0] getAvgXY] found x y
        set sum 0
        foreach other $loads {
            lassign [[lindex $other 0] getAvgXY] found ox oy
            incr sum [expr {abs($x - $ox) + abs($y - $oy)}]
        }
        if {$best eq "" || $sum < $best_sum} {
            set best [list $x $y]
            set best_sum $sum
        }
    }
    set pins {}
    foreach load $loads {
        lassign $load iterm pin_name slew
        lappend pins [get_pins $pin_name]
        lappend split_pins $pin_name
        puts [format "eco_clock: %s on %s at %.1f ps" $pin_name $net_name $slew]
    }
    incr count
    set location [list [expr {double([lindex $best 0]) / $micron}] [expr {double([lindex $best 1]) / $micron}]]
    insert_buffer -buffer_cell $::env(LSS_CLOCK_BUFFER) -load_pins $pins -location $location \
        -buffer_name eco_clock_$count -net_name eco_clock_net_$count
    # insert_buffer appends a number to the names it is given, so the new
    # buffer and net are found from a moved load.
    set new_net [[lindex $loads 0 0] getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [$new_net getName] eq $net_name} {
        error "eco_clock: insert_buffer moved no load of $net_name"
    }
    $new_net setSigType CLOCK
    lappend buffers $buffer
    puts [format "eco_clock: %d loads of %s moved to %s on %s at (%.2f, %.2f) um" \
        [llength $pins] $net_name [$buffer getName] [$new_net getName] {*}$location]
}
# Only new and resized cells are legalised, as in eco.tcl.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    puts [format "eco_clock: %s legalised at (%.2f, %.2f) um" [$buffer getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [lss_net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco_clock: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

# Slew of the moved pins on the new global routes (the other nets keep
# the starting database's extraction)
estimate_parasitics -global_routing
foreach pin_name $split_pins {
    puts [format "eco_clock: %s now %.1f ps on its global route" $pin_name \
        [get_property [get_pins $pin_name] slew_max]]
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
