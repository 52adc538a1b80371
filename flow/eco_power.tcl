# ============================================================================
# eco_power.tcl
# SLVT cells with setup slack to spare back to LVT
# ============================================================================

# Timing repair takes SLVT cells wherever a path was short, and keeps them
# when later rounds leave slack. An SLVT cell leaks about ten times its LVT
# twin and takes 10 to 15% more internal energy a transition (BUFx2 at TT),
# so every SLVT logic cell whose worst setup slack at SS is over
# LSS_POWER_SLACK_PS takes its LVT twin, which has the same footprint and
# pins, so no wire changes. Swaps on a path that then falls under the
# starting worst slack, and drivers of pins that then break a slew or
# capacitance limit, are put back. Clock tree cells keep their flavour.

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
        error "eco_power: no worst $kind slack"
    }
    return $slack
}

proc lss_limit_pins {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set setup_before [lss_worst max]
set hold_before  [lss_worst min]
set limits_before [lss_limit_pins]
puts [format "eco_power: start setup %.1f ps, hold %.1f ps, %d pins over a limit" \
    $setup_before $hold_before $limits_before]

# Candidates
set slack_bound [expr {[info exists ::env(LSS_POWER_SLACK_PS)] ? $::env(LSS_POWER_SLACK_PS) : 40.0}]
set swapped [dict create]
set kept_clock 0
set kept_slack 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} twin_name]} {
        continue
    }
    set on_clock 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$on_clock} {
        incr kept_clock
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco_power: $twin_name is not a twin of [$master getName]"
    }
    set slack ""
    foreach pin_name $outputs {
        set pin_slack [get_property [get_pins $pin_name] slack_max]
        if {$pin_slack eq "" || ![string is double $pin_slack]} {
            error "eco_power: no setup slack on $pin_name"
        }
        if {$slack eq "" || $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$slack eq "" || $slack <= $slack_bound} {
        incr kept_slack
        continue
    }
    dict set swapped [$inst getName] [list $inst $master]
}
dict for {name entry} $swapped {
    lassign $entry inst master
    regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} twin_name
    $inst swapMaster [[ord::get_db] findMaster $twin_name]
}
puts [format "eco_power: %d SLVT cells to LVT, %d kept on clock nets, %d kept at %.0f ps of slack or less" \
    [dict size $swapped] $kept_clock $kept_slack $slack_bound]
puts [format "eco_power: setup %.1f ps, hold %.1f ps after the swaps" [lss_worst max] [lss_worst min]]

proc lss_restore {name} {
    lassign [dict get $::swapped $name] inst master
    $inst swapMaster $master
    dict unset ::swapped $name
}

# Paths under the starting worst slack, fifty at a time
set restored 0
while {[lss_worst max] < $setup_before} {
    set found 0
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_before] {
        foreach point [get_property $path points] {
            set pin_name [string map [list "\\" ""] [get_full_name [get_property $point pin]]]
            set name [file dirname $pin_name]
            if {[dict exists $swapped $name]} {
                lss_restore $name
                incr found
            }
        }
    }
    if {$found == 0} {
        report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 1
        error "eco_power: worst setup [lss_worst max] ps under $setup_before ps on paths with no swapped cell"
    }
    incr restored $found
}

# Pins over a slew or capacitance limit
set file [file join $::env(REPORTS_DIR) eco_power_limits.txt]
while {[lss_limit_pins] > $limits_before} {
    report_check_types -max_slew -max_capacitance -violators -verbose > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found 0
    foreach {match pin_name} [regexp -all -inline -line {^\s*Pin (\S+) } $text] {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        foreach other [[$iterm getNet] getITerms] {
            set name [[$other getInst] getName]
            if {[$other isOutputSignal] && [dict exists $swapped $name]} {
                lss_restore $name
                incr found
            }
        }
    }
    if {$found == 0} {
        error "eco_power: pins over a limit with no swapped driver:\n$text"
    }
    incr restored $found
}

set setup_after [lss_worst max]
set hold_after  [lss_worst min]
puts [format "eco_power: %d swaps put back, %d kept; setup %.1f ps, hold %.1f ps, %d pins over a limit" \
    $restored [dict size $swapped] $setup_after $hold_after [lss_limit_pins]]
# An LVT twin only slows a data path, so hold should not fall beyond
# rounding.
if {$hold_after < $hold_before - 0.5} {
    error "eco_power: worst hold fell from $hold_before to $hold_after ps"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
