# ============================================================================
# post_cts.tcl
# SRAM clocks onto the register tree, port budgets after the tree, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Leaf nets of the ungated tree below a clock port: nets reached from the
# port through buffers and inverters only, whose loads include registers.
proc lss_leaf_nets {port} {
    set leaves {}
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set has_register 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                set name [$master getName]
                if {[string match BUF* $name] || [string match INV* $name]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } elseif {[$master isSequential] && ![string match ICG* $name]} {
                    set has_register 1
                }
            }
            if {$has_register} {
                lappend leaves $net
            }
        }
        set front $next
    }
    return $leaves
}

proc lss_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

set leaf_cache [dict create]
foreach entry $::lss_macro_clock_pins {
    lassign $entry inst_name pin_name port
    if {![dict exists $leaf_cache $port]} {
        dict set leaf_cache $port [lss_leaf_nets $port]
    }
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
        set box [$inst getBBox]
        set px [$box xMin]
        set py [$box yMin]
    }
    set best ""
    set best_distance 0
    foreach net [dict get $leaf_cache $port] {
        set xy [lss_driver_xy $net]
        if {$xy eq ""} {
            continue
        }
        set distance [expr {abs([lindex $xy 0] - $px) + abs([lindex $xy 1] - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf net of $port for $inst_name"
    }
    $iterm connect $best
    puts [format "post_cts: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# An SRAM clock pin loads 25 fF, so a leaf that also drives registers, or
# reaches a macro far from its driver, misses the clock slew limit. Each
# SRAM gets a buffer of the tree's cell beside its pin, fed from the net
# that feeds its leaf, so that it stays at the depth of the leaf's registers.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "post_cts: [$inst getName] has no clock buffer on its clock net"
    }
    set parent [[$driver findITerm A] getNet]

    set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $micron}]
    } else {
        set x [expr {[$box xMax] + 3 * $micron}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    puts "post_cts: [$inst getName] clocked from [$parent getName] through $name"
}

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------

# The tree builder clusters the registers of a tree and hangs a cluster of
# one straight on the branch above the leaves. On release-c,
# u_divider.amp_tdata[11], 91 um from the rest of its tree, hung so on
# clknet_3_5_0_clk_regs, a trunk net that drives ten leaf buffers, and its
# clock pin saw 155 ps of slew at TT against the limit of 60 ps. Each
# register on a net that also drives loaded tree buffers gets a leaf buffer
# of the tree's cell beside it, which also puts it at its neighbours' depth.
set trunk_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set name [[$load getMaster] getName]
        if {[string match BUF* $name] || [string match INV* $name]} {
            set output [$load findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
                incr branches
            }
        } elseif {[[$load getMaster] isSequential] && ![string match ICG* $name]} {
            lappend registers $iterm
        }
    }
    if {$branches == 0} {
        continue
    }
    foreach pin $registers {
        set inst [$pin getInst]
        set name "trunk_leaf_[incr trunk_leaves]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set box [$inst getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $pin disconnect
        $pin connect $leaf
        puts "post_cts: [$inst getName] hung on the trunk net [$net getName], now clocked through $name"
    }
}
puts "post_cts: $trunk_leaves registers moved from trunk nets to leaf buffers"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LSS_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ungated registers matched to the gated branches
# ----------------------------------------------------------------------------

# The tree builder puts the ungated registers on a net of their own
# (clk_regs) behind a chain of delay buffers, sized on its own estimate to
# match the clock gates' branches. On release 1.0 that tree ended about
# 40 ps after the gated leaves at FF, so every port register, SRAM clock
# and scan link from a gated branch into it needed hold buffers. The delay
# buffers are taken out, nearest the port first, while the ungated
# registers' mean arrival is later than the gated registers' by more than
# half a stage.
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
        error "post_cts: no clock arrival among [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

proc lss_tree_sinks {net_name} {
    set sinks {}
    set front [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                    lappend sinks [get_pins [$inst getName]/CLK]
                }
            }
        }
        set front $next
    }
    return $sinks
}

if {[$block findNet clk_regs] ne "NULL"} {
    set ungated [lss_tree_sinks clk_regs]
    set ungated_names [dict create]
    foreach pin $ungated {
        dict set ungated_names [get_full_name $pin] 1
    }
    set gated {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![dict exists $ungated_names [get_full_name $pin]]} {
            lappend gated $pin
        }
    }

    # Delay chain from the port to clk_regs, nearest the port first
    set chain {}
    set net [$block findNet clk_regs]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match delaybuf_* [$driver getName]]} {
            set chain [linsert $chain 0 $driver]
        }
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            break
        }
    }

    set gap [expr {[lss_mean_of $ungated] - [lss_mean_of $gated]}]
    puts [format "post_cts: clk_regs minus gated mean arrival %.1f ps, %d delay buffers" $gap [llength $chain]]
    set removed 0
    foreach buffer $chain {
        if {$gap <= 12.0} {
            break
        }
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set gap [expr {[lss_mean_of $ungated] - [lss_mean_of $gated]}]
        incr removed
        puts [format "post_cts: delay buffer removed, clk_regs minus gated %.1f ps" $gap]
    }
}

# ----------------------------------------------------------------------------
# SRAM clocks no later than their launching registers
# ----------------------------------------------------------------------------

# The macros hold their inputs for a flat 50 ps, and on release 1.0 their
# clocks reached them 50 to 85 ps after the gated leaves that launch their
# inputs, which cost 4,385 hold buffers. Each SRAM's clock buffer is moved
# up the tree, a level at a time, while the SRAM's clock arrives later than
# the mean of the registers that launch its inputs.
proc lss_launch_clock_pins {inst} {
    set seen [dict create]
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend front [$iterm getNet]
        }
    }
    set clocks {}
    for {set level 0} {$level < 40 && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} {
                    continue
                }
                if {[[$driver getMaster] isSequential]} {
                    lappend clocks [get_pins [$driver getName]/CLK]
                } else {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $clocks
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [$block findInst "sram_clock_$name"]
    set launch [lss_mean_of [lss_launch_clock_pins $inst]]
    set clock_pin [get_pins [$inst getName]/clk]
    set arrival [lss_mean_of $clock_pin]
    set moves 0
    while {$arrival > $launch && $moves < 3} {
        set input [$buffer findITerm A]
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $above
        estimate_parasitics -placement
        set arrival [lss_mean_of $clock_pin]
        incr moves
    }
    puts [format "post_cts: %s clock %.1f ps, launch mean %.1f ps, %d levels up" \
        [$inst getName] $arrival $launch $moves]
}

# ----------------------------------------------------------------------------
# axil_clk insertion delay matched to clk
# ----------------------------------------------------------------------------

# axil_clk reaches far fewer registers, so its tree is much shorter than
# clk's. The two clocks are related at the chip's pins, so buffers of the
# tree's own cell are added at the axil_clk root until the mean arrivals at
# the registers agree within half a buffer's delay.
proc lss_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "post_cts: no clock arrival at the registers of $clock"
    }
    return [expr {$total / $count}]
}

set root_box [[$block findBTerm axil_clk] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $micron}]
set root_y [expr {[$root_box yMin] / double($micron) - 3.0}]
set gap [expr {[lss_mean_arrival clk] - [lss_mean_arrival axil_clk]}]
set step $gap
for {set count 0} {$count < 40 && $gap > 0.5 * $step} {incr count} {
    insert_buffer -net axil_clk -buffer_cell $::env(CTS_BUF_LIST) \
        -location [list $root_x $root_y] \
        -buffer_name axil_clk_match_$count -net_name axil_clk_match_net_$count
    estimate_parasitics -placement
    set next [expr {[lss_mean_arrival clk] - [lss_mean_arrival axil_clk]}]
    set step [expr {$gap - $next}]
    set gap $next
}
set_dont_touch [get_cells axil_clk_match_*]
puts [format "post_cts: %d buffers at the axil_clk root, clk minus axil_clk mean arrival %.1f ps" $count $gap]
foreach net [$block getNets] {
    if {[string match axil_clk_match_net_* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The edits above move the register nearest the mean arrival, from which the
# port budgets count, so the SDC is read again first.
source $::env(LSS_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
source flow/connect_held.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
