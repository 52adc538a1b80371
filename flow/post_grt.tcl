# ============================================================================
# post_grt.tcl
# Port registers near the mean clock arrival, and design rules after the
# global route step's timing repair
# ============================================================================

# The stage's own database before these edits, so that a change here can be
# judged again from it without the global route.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pre_hook.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_pre_hook.sdc

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(LSS_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "post_grt: no master $::env(LSS_CLOCK_BUFFER)"
}

# ----------------------------------------------------------------------------
# Port registers of clk near the mean arrival
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, and each port register
# must lie within the clock's port skew of it. On nox623 the level-3 buffer
# clkbuf_3_1_0_clk_regs fed leaf buffers up to 95 um away, and sign-off read
# u_integrator.phase_tlast 60.9 ps after the mean, against 47.05 ps. The
# placement estimate of the tree's wires put that leaf 13 ps after the mean
# and the global routes 35 ps, so the step runs here, on the global routes,
# rather than after the tree is built. A port register more than 25 ps after
# the mean gets a leaf buffer of the tree's cell beside it, fed from the net
# one level above its leaf buffer's input, which takes one buffer stage out
# of its path. The registers of one leaf net share the new buffer. A move
# that does not bring the group's latest register nearer the mean is undone.
# The scan ports count, since the functional mode times scan_in and
# scan_out too: sign-off read the chain ends at scan_out[9] and scan_out[8]
# 58.7 and 51.5 ps after the mean on nox623.
proc lss_port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port in {clk axil_clk rst_n axil_rst_n scan_en}} {
            continue
        }
        if {[$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set seen [dict create]
        set front [list [$bterm getNet]]
        while {[llength $front] > 0} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $seen [$inst getName]]} {
                        continue
                    }
                    dict set seen [$inst getName] 1
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match ICG* [$master getName]]} {
                        continue
                    }
                    if {[$master isSequential]} {
                        dict set registers [$inst getName] $inst
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
                            continue
                        }
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend next $other_net
                        }
                    }
                }
            }
            set front $next
        }
    }
    return $registers
}

# Mean late arrival at a list of clock pins
proc lss_mean_of {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "post_grt: no clock arrival among [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

proc lss_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# {leaf net name {registers}} for the port registers of clk more than limit
# after the mean
proc lss_late_port_groups {registers mean limit} {
    set groups [dict create]
    dict for {name inst} $registers {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [get_name [get_property $pin clocks]] ne "clk"} {
            continue
        }
        if {[lss_mean_of $pin] - $mean > $limit} {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    return $groups
}

# The estimate from the global routes. The estimator notes each net that an
# edit of the database touches, and only its placement estimate clears that
# note, so a repair after edits made here stopped with EST-0104 until the
# placement estimate came first.
proc lss_estimate {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc lss_reconnect {insts net} {
    foreach inst $insts {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
}

set clk_sinks [all_registers -clock clk -clock_pins]
set clk_mean [lss_mean_of $clk_sinks]
set port_registers [lss_port_registers]
set port_groups [lss_late_port_groups $port_registers $clk_mean 25.0]
puts [format "post_grt: %d port registers, %d leaf nets with one more than 25 ps after the clk mean %.1f ps" \
    [dict size $port_registers] [dict size $port_groups] $clk_mean]

# The moves are made together, routed by an incremental global route, and
# judged on the new routes.
set moves {}
set port_leaves 0
global_route -start_incremental
dict for {leaf_name insts} $port_groups {
    set leaf_net [$block findNet $leaf_name]
    set leaf_buffer [lss_driver_of $leaf_net]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        puts "post_grt: $leaf_name has no buffer driver, left as it is"
        continue
    }
    set parent [lss_driver_of [[$leaf_buffer findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        puts "post_grt: the buffer above $leaf_name has no buffer driver, left as it is"
        continue
    }
    set above [[$parent findITerm A] getNet]
    set pins {}
    set x 0
    set y 0
    foreach inst $insts {
        lappend pins [get_pins [$inst getName]/CLK]
        set box [$inst getBBox]
        incr x [$box xMax]
        incr y [$box yMin]
    }
    set before [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lss_mean_of $pin}]] - $clk_mean}]
    set name "port_leaf_[incr port_leaves]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $new_net
    lss_reconnect $insts $new_net
    lappend moves [list $leaf_net $insts $pins $before $buffer $new_net [$above getName]]
}
if {[llength $moves] > 0} {
    detailed_placement
    global_connect
}
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_port_registers.rpt

set undone 0
if {[llength $moves] > 0} {
    lss_estimate
    set mean [lss_mean_of $clk_sinks]
    global_route -start_incremental
    foreach move $moves {
        lassign $move leaf_net insts pins before buffer new_net above
        set after [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lss_mean_of $pin}]] - $mean}]
        if {abs($after) < abs($before)} {
            puts [format "post_grt: %d port registers of %s onto %s from %s, latest %.1f ps from the mean, was %.1f" \
                [llength $insts] [$leaf_net getName] [$buffer getName] $above $after $before]
            continue
        }
        puts [format "post_grt: the port registers of %s would lie %.1f ps from the mean, was %.1f: undone" \
            [$leaf_net getName] $after $before]
        lss_reconnect $insts $leaf_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        incr undone
    }
    global_route -end_incremental
    lss_estimate
}
set kept [expr {[llength $moves] - $undone}]
puts "post_grt: $kept port register groups moved, $undone undone"

# ----------------------------------------------------------------------------
# axil_clk insertion delay matched again on the global routes
# ----------------------------------------------------------------------------

# post_cts.tcl matches the axil_clk tree to clk's by a chain of buffers at
# the axil_clk root, judged by the placement estimate. On nox623 that left
# axil_clk 11.5 ps after clk by the estimate, 8.8 ps after it on the global
# routes, and 36.3 ps after it in the clock report of the routed database,
# against the report's 30 ps: the long trunk wires of clk's tree come out
# faster once routed than either estimate, and the short axil_clk tree,
# mostly the chain's own buffers, less so. The routed gap was 27.5 ps more
# than the global routes', so the chain's buffer nearest the port is taken
# out while axil_clk's mean arrival on the global routes is later than
# 27.5 ps before clk's plus half a stage (12 ps).
set axil_offset 27.5
proc lss_mean_arrival {clock} {
    return [lss_mean_of [all_registers -clock $clock -clock_pins]]
}

set axil_port_net [[$block findBTerm axil_clk] getNet]
set gap [expr {[lss_mean_arrival axil_clk] - [lss_mean_arrival clk]}]
puts [format "post_grt: axil_clk mean arrival %.1f ps after clk's" $gap]
# The chain's buffers are dont_touch from post_cts.tcl on, so that the
# repairs leave them, and are released here while the chain is edited.
set chain [lmap inst [$block getInsts] {
    expr {[string match axil_clk_match_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $chain {
    $inst setDoNotTouch 0
}
set chain_removed 0
while {$gap > 12.0 - $axil_offset} {
    set first ""
    foreach iterm [$axil_port_net getITerms] {
        if {[$iterm isInputSignal] && [string match axil_clk_match_* [[$iterm getInst] getName]]} {
            set first [$iterm getInst]
        }
    }
    if {$first eq ""} {
        puts "post_grt: no matching buffer left at the axil_clk root"
        break
    }
    global_route -start_incremental
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $first} {
            $iterm disconnect
            $iterm connect $axil_port_net
        }
    }
    set name [$first getName]
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    global_route -end_incremental
    lss_estimate
    incr chain_removed
    set gap [expr {[lss_mean_arrival axil_clk] - [lss_mean_arrival clk]}]
    puts [format "post_grt: %s taken out, axil_clk mean arrival %.1f ps after clk's" $name $gap]
}
foreach inst [$block getInsts] {
    if {[string match axil_clk_match_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "post_grt: $chain_removed buffers taken out of the axil_clk root chain"

# The moved registers and the axil_clk registers are clocked earlier, so
# timing is repaired again for their paths.
if {$kept > 0 || $chain_removed > 0} {
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_timing.rpt
    lss_estimate
}

# ----------------------------------------------------------------------------
# Design rules after the timing repair
# ----------------------------------------------------------------------------

# The global route step repairs slew and capacitance before its timing
# repair, and the timing repair's cloned gates then load nets that nothing
# checks again. On nox623 the repair cloned 13 buffers of the scan-enable
# tree onto one net, which left 139 pins over the SDC's 288 ps at this step
# (read with the global routes) and 142 at sign-off. The rules are repaired
# once more here, and the global routes and guides follow the changes. As in
# the stage itself, the repairs run on the global routes' parasitics and the
# incremental route follows them.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_design.rpt
lss_estimate
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "post_grt: $slew_violations slew and $cap_violations capacitance violations after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
