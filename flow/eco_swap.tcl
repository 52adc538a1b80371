# ============================================================================
# eco_swap.tcl
# Last slew and capacitance misses on the routed database, by Vt swap
# ============================================================================

# repair_design in the second ECO round found the pins below and left them:
# on release-d, u_forward.sum_tag[2] (SDFHx1, LVT) drives three loads, one of
# them 34 um away, and _207513_/B read 300.2 ps at SS against the SDC's
# 288 ps. The driver of each pin that still misses the slew or capacitance
# limit takes its SLVT twin, which has the same footprint and pins, so no
# wire changes and the stage routes nothing. A swap that would take the
# worst hold under LSS_SWAP_HOLD_PS stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# A script run by itself bars the cell list, as the flow's stages do, so that
# no swap takes a barred twin.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The SPEF comes before the SDC, whose port budgets count from the register
# nearest the mean clock arrival when it is read (flow/eco.tcl), and again
# after it for the SDC's loads.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(LSS_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# A report written to a file and read back, so that every line is seen
proc lss_report {command} {
    set file [file join $::env(REPORTS_DIR) eco_swap_report.txt]
    {*}$command > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc lss_worst_hold {} {
    set text [lss_report {report_worst_slack -min -digits 3}]
    if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} {
        error "eco_swap: no worst hold slack in: $text"
    }
    return $slack
}

# Pins over the slew and capacitance limits. Every line of the report is
# either a known field or a pin, so a changed format stops the stage.
proc lss_violators {} {
    set pins {}
    set text [lss_report {report_check_types -max_slew -max_capacitance -violators -verbose}]
    puts $text
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) } $line -> pin]} {
            dict set pins $pin 1
        } elseif {$line eq "" || [regexp {^(max slew|max capacitance|slew|capacitance|Slack|-+)} $line]} {
            continue
        } else {
            error "eco_swap: line not understood: $line"
        }
    }
    return [dict keys $pins]
}

proc lss_driver {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

set hold_bound [expr {[info exists ::env(LSS_SWAP_HOLD_PS)] ? $::env(LSS_SWAP_HOLD_PS) : 6.0}]
set hold_before [lss_worst_hold]
puts "eco_swap: worst hold before $hold_before ps"

# A database with no pin over a limit needs no swap: the stage writes a
# marker and stops, and keeps its starting database (Makefile, eco-swap-run).
set violators [lss_violators]
if {[llength $violators] == 0} {
    set marker [open $::env(RESULTS_DIR)/eco_unchanged w]
    puts $marker "no pin over a slew or capacitance limit"
    close $marker
    puts "eco_swap: nothing to swap, the stage keeps its starting database"
    exit 0
}
# Several pins over a limit can share one driver, which is swapped once.
set swapped 0
set done [dict create]
foreach pin_name $violators {
    set inst [lss_driver $pin_name]
    if {$inst eq ""} {
        error "eco_swap: no driver found for $pin_name"
    }
    if {[dict exists $done [$inst getName]]} {
        puts "eco_swap: $pin_name, driver [$inst getName] already swapped"
        continue
    }
    dict set done [$inst getName] 1
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
        error "eco_swap: $pin_name is driven by [$inst getName] ($name), which has no SLVT twin"
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco_swap: $twin_name is not a twin of $name"
    }
    $inst swapMaster $twin
    incr swapped
    puts "eco_swap: $pin_name, driver [$inst getName] from $name to $twin_name"
}

set hold_after [lss_worst_hold]
puts "eco_swap: $swapped drivers swapped, worst hold $hold_after ps"
set left [lss_violators]
if {[llength $left] > 0} {
    error "eco_swap: still over a limit: $left"
}
if {$swapped > 0 && $hold_after < $hold_bound && $hold_after < $hold_before} {
    error "eco_swap: worst hold $hold_after ps under $hold_bound ps after the swaps"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
