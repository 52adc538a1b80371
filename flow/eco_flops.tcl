# ============================================================================
# eco_flops.tcl
# Scan flip-flops with setup slack to spare to their RVT twins
# ============================================================================

# The flip-flops take about an eighth of the block's power at the workload,
# nearly all of it internal energy at the clock pin, which every flip-flop
# spends on every clk edge. The RVT SDFHx1 spends about 3% less there and
# loads its clock leaf with 3% less capacitance, but its clock-to-output is
# about 25 ps and its setup about 12 ps longer at SS (the Liberty tables at
# their middle entries). So every LVT scan flip-flop whose worst setup slack
# at its data, scan and enable inputs and at its output is over
# LSS_FLOP_SLACK_PS takes its RVT twin, which has the same footprint and
# pins, so no wire changes. Port registers keep their flavour, so that the
# block's port timing and its models do not move. Swaps on a setup path that
# then falls under the starting worst slack, on a hold path that falls under
# the starting worst hold slack, and drivers of pins that then break a slew
# or capacitance limit, are put back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The SPEF before and after the SDC, as in eco_swap.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(LSS_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

proc lss_worst {kind} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    if {$slack eq "" || ![string is double $slack]} {
        error "eco_flops: no worst $kind slack"
    }
    return $slack
}

proc lss_limit_pins {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set setup_before [lss_worst max]
set hold_before  [lss_worst min]
set limits_before [lss_limit_pins]
puts [format "eco_flops: start setup %.1f ps, hold %.1f ps, %d pins over a limit" \
    $setup_before $hold_before $limits_before]

# Port registers: the first registers behind the data inputs and the last
# ones before the outputs, found by walking the netlist through the logic
# cells. The clocks and the scan ports are left out, since scan_en reaches
# every flip-flop.
proc lss_signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}}]
}
set port_registers [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![lss_signal_net $net] || [string match scan_* [$bterm getName]]} {
        continue
    }
    lappend queue [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net way
    if {[dict exists $seen "$way [$net getName]"]} {
        continue
    }
    dict set seen "$way [$net getName]" 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {($way eq "forward") == [$iterm isOutputSignal]} {
            continue
        }
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            dict set port_registers [$inst getName] 1
            continue
        }
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {[lss_signal_net $next] && ([$other isOutputSignal] == ($way eq "forward"))} {
                lappend queue [list $next $way]
            }
        }
    }
}
puts [format "eco_flops: %d port registers keep their flavour" [dict size $port_registers]]

# Candidates
set slack_bound $::env(LSS_FLOP_SLACK_PS)
set swapped [dict create]
set kept_port 0
set kept_slack 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^(SDFH\w+)_ASAP7_75t_L$} [$master getName] {\1_ASAP7_75t_R} twin_name]} {
        continue
    }
    # Keys without the escapes that the database keeps in some names, as
    # the timing paths give them
    set name [string map [list "\\" ""] [$inst getName]]
    if {[dict exists $port_registers [$inst getName]]} {
        incr kept_port
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco_flops: $twin_name is not a twin of [$master getName]"
    }
    set slack ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$iterm isClocked]} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin_slack [get_property [get_pins $pin_name] slack_max]
        if {$pin_slack eq "" || ![string is double $pin_slack]} {
            error "eco_flops: no setup slack on $pin_name"
        }
        if {$slack eq "" || $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$slack eq "" || $slack <= $slack_bound} {
        incr kept_slack
        continue
    }
    dict set swapped $name [list $inst $master]
}
dict for {name entry} $swapped {
    lassign $entry inst master
    regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} twin_name
    $inst swapMaster [[ord::get_db] findMaster $twin_name]
}
puts [format "eco_flops: %d LVT scan flip-flops to RVT, %d port registers kept, %d kept at %.0f ps of slack or less" \
    [dict size $swapped] $kept_port $kept_slack $slack_bound]
puts [format "eco_flops: setup %.1f ps, hold %.1f ps after the swaps" [lss_worst max] [lss_worst min]]

proc lss_restore {name} {
    lassign [dict get $::swapped $name] inst master
    $inst swapMaster $master
    dict unset ::swapped $name
}

# Swapped cells on the fifty worst paths under a bound; the count put back
proc lss_restore_on_paths {delay bound} {
    set found 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 50 -slack_max $bound] {
        foreach point [get_property $path points] {
            set pin_name [string map [list "\\" ""] [get_full_name [get_property $point pin]]]
            set name [file dirname $pin_name]
            if {[dict exists $::swapped $name]} {
                lss_restore $name
                incr found
            }
        }
    }
    return $found
}

# Setup and hold paths under their starting worst slacks. A path with no
# swapped cell can still move by a fraction of a picosecond, since its clock
# leaves drive less capacitance; up to LSS_FLOP_TOLERANCE_PS of that is
# accepted.
set tolerance $::env(LSS_FLOP_TOLERANCE_PS)
set restored 0
foreach {kind delay bound} [list max max $setup_before min min $hold_before] {
    while {[lss_worst $kind] < $bound} {
        set found [lss_restore_on_paths $delay $bound]
        if {$found == 0} {
            if {[lss_worst $kind] >= $bound - $tolerance} {
                break
            }
            report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 1
            error "eco_flops: worst $kind slack [lss_worst $kind] ps under $bound ps on paths with no swapped cell"
        }
        incr restored $found
    }
}

# Pins over a slew or capacitance limit
set file [file join $::env(REPORTS_DIR) eco_flops_limits.txt]
while {[lss_limit_pins] > $limits_before} {
    report_check_types -max_slew -max_capacitance -violators -verbose > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found 0
    foreach {match pin_name} [regexp -all -inline -line {^\s*Pin (\S+) } $text] {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        foreach other [[$iterm getNet] getITerms] {
            set name [string map [list "\\" ""] [[$other getInst] getName]]
            if {[$other isOutputSignal] && [dict exists $swapped $name]} {
                lss_restore $name
                incr found
            }
        }
    }
    if {$found == 0} {
        error "eco_flops: pins over a limit with no swapped driver:\n$text"
    }
    incr restored $found
}

set setup_after [lss_worst max]
set hold_after  [lss_worst min]
puts [format "eco_flops: %d swaps put back, %d kept; setup %.1f ps, hold %.1f ps, %d pins over a limit" \
    $restored [dict size $swapped] $setup_after $hold_after [lss_limit_pins]]
if {$setup_after < $setup_before - $tolerance || $hold_after < $hold_before - $tolerance} {
    error "eco_flops: worst slack fell (setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps)"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
