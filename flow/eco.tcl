# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# The flow's stages bar the cell list themselves, but a script run by
# itself must do so: release 1.0's rounds put in 1,463 RVT hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics and constraints. The SDC counts each port budget from the
# register whose clock arrival is nearest the mean, chosen when the SDC is
# read, so the SPEF comes first, as in sign-off. Read before the SPEF, the
# SDC of release-d's second round chose a register that the extracted tree
# put 25 ps early, and the round read amp_tready to u_divider.amp_tdata[4]
# at +13.9 ps at SS where sign-off read -11.8 ps. The SPEF is read again
# after the SDC, since a set_load is timed wrongly until it is.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(LSS_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A round with nothing to repair. Each round ends with a detailed route of
# the whole die, about 40 minutes on nox623 however few nets changed. A
# round whose starting database meets setup, holds by at least
# LSS_ECO_HOLD_TARGET ps and keeps every slew and capacitance limit would
# change nothing, so it writes a marker and stops, and the stage takes its
# starting database as its result (Makefile, eco-run).
set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_start  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_start  [sta::max_slew_violation_count]
set cap_start   [sta::max_capacitance_violation_count]
puts [format "eco: start setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_start $hold_start $slew_start $cap_start]
if {$setup_start >= 0 && $hold_start >= $::env(LSS_ECO_HOLD_TARGET)
    && $slew_start == 0 && $cap_start == 0} {
    set marker [open $::env(RESULTS_DIR)/eco_unchanged w]
    puts $marker [format "setup %.1f ps, hold %.1f ps, no slew or capacitance violation" \
        $setup_start $hold_start]
    close $marker
    puts "eco: nothing to repair, the round keeps its starting database"
    exit 0
}
file delete -force $::env(RESULTS_DIR)/eco_unchanged

# Pins and places of every net before the edits
proc lss_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getMaster]"
    }
    return [lsort $pins]
}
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

# Repair
remove_fillers
global_route -start_incremental

# The clock trees are final before detailed routing (post_cts.tcl), so the
# rounds here repair timing only.
set micron [$block getDbUnitsPerMicron]

estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Design and timing repair
# ----------------------------------------------------------------------------

repair_design_helper

# ----------------------------------------------------------------------------
# Long two-pin wires near the slew limit
# ----------------------------------------------------------------------------

# repair_design judges a net's wire by its estimate, which leaves some long
# two-pin nets under the limit that their routed wires break: on route-a,
# two 110 um nets from the loader to the target RAM's data pins reached 329
# and 328 ps at SS against Liberty's 320 ps, with 160 ps at their drivers.
# Each input pin of a two-pin net whose slew, from the extracted parasitics,
# is over LSS_ECO_SLEW_PS gets a buffer halfway along its wire, which
# quarters the wire's RC delay on each half. The bound stays 18 ps inside
# the SDC's 288 ps for the change that routing the new halves brings.
set slew_bound [expr {[info exists ::env(LSS_ECO_SLEW_PS)] ? $::env(LSS_ECO_SLEW_PS) : 270.0}]
set wire_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2
        || [$net getBTermCount] != 0} {
        continue
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    if {$driver eq "" || $load eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    if {abs($dx - $lx) + abs($dy - $ly) < 40 * $micron} {
        continue
    }
    set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew eq "" || $slew <= $slew_bound} {
        continue
    }
    set name "eco_wire_[incr split]"
    set buffer [odb::dbInst_create $block $wire_master $name]
    $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $block "${name}_net"]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far
    $load connect $far
    puts [format "eco: %s at %.1f ps, %.0f um from its driver, split by %s" \
        $pin_name $slew [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($micron)}] $name]
}
puts "eco: $split long wires split"
if {$split > 0} {
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
}

repair_timing_helper -setup
repair_timing_helper -hold

# Hold endpoints left by the repair
# repair_timing leaves a few hold endpoints under the margin (RSZ-0064),
# such as amp_tready into u_divider.div_done on a late clock leaf. In each
# of three passes, every such endpoint whose setup slack exceeds 50 ps gets
# one more BUFx2 in front of its data pin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set mended 0
for {set pass 1} {$pass <= 3} {incr pass} {
    # Path ends are read out first, since a new buffer invalidates them.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        lappend endpoints [list $pin [get_full_name $pin] [get_property $path slack]]
    }
    set added 0
    foreach endpoint $endpoints {
        lassign $endpoint pin pin_name hold
        set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
        puts [format "eco: pass %d, %s hold %.1f ps, setup %.1f ps" $pass $pin_name $hold $setup]
        if {$setup < 50} {
            continue
        }
        # The buffer goes beside its load, so the wire before it keeps its
        # driver's slower edge.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        incr mended
        if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
                        -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended} message]} {
            puts "eco: no buffer in front of $pin_name: $message"
            continue
        }
        incr added
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
}
puts "eco: $mended hold buffers in front of data pins"

# ----------------------------------------------------------------------------
# Outputs near their capacitance limit on extracted wires
# ----------------------------------------------------------------------------

# repair_design judges a net by its estimated wire, so it counts an output
# whose extracted load is over its limit and leaves it: on release-c and
# release-d, _160711_ (NAND2x1p5) drove 22.0 fF of routed wire to a load
# 44 um away, 23.58 fF in all at FF against Liberty's 23.04 fF, through
# three rounds. (A repair_design after the timing repair found it again and
# stopped with RSZ-0074 on a net that the incremental route had not yet
# routed.) Every output whose extracted load is within 5% of its limit at
# either corner gets a BUFx4f beside it that takes over its whole net.
proc lss_cap_report {} {
    set file [file join $::env(REPORTS_DIR) eco_capacitance.txt]
    report_check_types -max_capacitance -max_count 50 -verbose > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    set pin ""
    set limit ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) } $line -> pin]} {
            set limit ""
        } elseif {[regexp {^max capacitance\s+(-?[0-9.]+)$} $line -> limit]} {
        } elseif {[regexp {^capacitance\s+(-?[0-9.]+)$} $line -> load]} {
            if {$pin eq "" || $limit eq ""} {
                error "eco: capacitance report out of order at: $line"
            }
            if {$load > 0.95 * $limit} {
                dict set found $pin [list $load $limit]
            }
        } elseif {$line ne "" && ![regexp {^(max capacitance|-+|Slack)} $line]} {
            error "eco: capacitance report line not understood: $line"
        }
    }
    return $found
}
set cap_buffers 0
dict for {pin_name figures} [lss_cap_report] {
    lassign $figures load limit
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
        error "eco: $pin_name is not an output"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    incr cap_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_cap_$cap_buffers -net_name eco_cap_net_$cap_buffers
    puts [format "eco: %s drives %.2f fF against %.2f fF, net %s taken over by eco_cap_%d" \
        $pin_name $load $limit [$net getName] $cap_buffers]
}
puts "eco: $cap_buffers outputs relieved of their nets"
if {$cap_buffers > 0} {
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
}

# Only new and resized cells are legalised. Moving their neighbours as well
# left a pin that the router could not reach (DRT-1231) and 3,978 nets to
# route again.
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
puts "eco: [llength $locked] cells held in place"
check_placement -verbose

# A net whose pins changed or whose cells moved is routed again.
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
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router runs in a session of its own, since this one also holds both
# corners' parasitics and ran out of memory beside the router.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
