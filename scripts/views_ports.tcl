# ============================================================================
# views_ports.tcl
# Port timing of the block at one corner
# ============================================================================

# One corner in the session, as for the models
suppress_message STA 1212
foreach file $::env(VIEWS_LIBERTY) {
    read_liberty $file
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The models are written with scan_en free, as the flow times it, so the
# mode is left unset here and the scan paths are compared too.
set ::env(SIGNOFF_CORNER) [string toupper $::env(VIEWS_CORNER)]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(VIEWS_SPEF)

# write_timing_model sets the derates aside, and the SDC without
# set_driving_cell is read, so that both sides leave out the same two things.
unset_timing_derate

set output [open $::env(VIEWS_OUT) w]
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}

proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Inputs to registers
# ----------------------------------------------------------------------------

# The model's setup value is the data delay from the port, less the capture
# clock latency, plus the check, and its hold value the reverse. The worst of
# all endpoints is kept for each clock edge and data edge.
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in $clock_ports} {
        continue
    }
    set timed 0
    foreach {edge flag} {rise -rise_from fall -fall_from} {
        set worst {}
        foreach end [find_timing_paths $flag [get_ports $port] -path_delay min_max \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || [$end is_output_delay] || [$end target_clk_edge] eq "NULL"} {
                continue
            }
            # The first and last points share the launch edge, which for a
            # crossing into axil_clk is the clk edge at 941 ps, not at zero.
            set points [get_property $end points]
            set data [sta::time_ui_sta [expr {[get_property [lindex $points end] arrival]
                                               - [get_property [lindex $points 0] arrival]}]]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set check setup
                set value [expr {$data - $latency + [$end margin]}]
            } else {
                set check hold
                set value [expr {$latency - $data + [$end margin]}]
            }
            set target [$end target_clk_edge]
            set key [list [get_name [$target clock]] [$target transition] $check]
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
        dict for {key value} $worst {
            lassign $key clock clock_edge check
            puts $output [join [list input $port $clock $clock_edge $check $edge [ps $value]] \t]
            set timed 1
        }
    }
    if {!$timed} {
        puts $output [join [list untimed $port input] \t]
    }
}

# ----------------------------------------------------------------------------
# Registers to outputs
# ----------------------------------------------------------------------------

# The latest arrival at the port after the launching clock edge, with the
# SDC's load on the port
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    set load [sta::port_ext_pin_cap [get_ports $port] max]
    set timed 0
    foreach clock [all_clocks] {
        set period [$clock period]
        foreach {clock_edge from} {rise -rise_from fall -fall_from} {
            foreach {edge to} {rise -rise_to fall -fall_to} {
                set ends [find_timing_paths $from $clock $to [get_ports $port] -path_delay max \
                              -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
                    continue
                }
                set launch [expr {$clock_edge eq "rise" ? 0.0 : $period / 2.0}]
                set value [expr {[[lindex $ends 0] data_arrival_time] - $launch}]
                puts $output [join [list output $port [get_name $clock] $clock_edge $edge [ps $value] \
                                        [format %.4f [expr {$load * 1e15}]]] \t]
                set timed 1
            }
        }
    }
    if {!$timed} {
        puts $output [join [list untimed $port output] \t]
    }
}

puts $output end
close $output
