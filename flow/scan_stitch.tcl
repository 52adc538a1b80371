# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set lib_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set lib_latch  [$db findMaster DLLx1_ASAP7_75t_L]

# Clock root of a net, through buffers, inverters and clock gates
proc lss_clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && (![string match ICG* [[$inst getMaster] getName]] || $pin eq "CLK")} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# First clock gate above a flop, or the clock root where none is
proc lss_clock_branch {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc lss_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lss_add_cell {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Flops and their clocks
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [lss_clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk axil_clk}} {
        utl::error FLW 921 "[$inst getName]: clock traces to '$root', not to clk or axil_clk"
    }
    set branch [lss_clock_branch [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst {*}[lss_centre $inst] $root $branch]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
    utl::error FLW 922 "$chains scan inputs for [llength $flops] scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chain i takes the i-th sixteenth of the flops ordered west to east. It
# starts at scan_in[i] on the north edge with its axil_clk flops, runs south
# through the west half of its slice and back north through the east half to
# scan_out[i]. A DLLx1 lockup latch, clocked by the launching flop's clock,
# stands wherever a chain changes clock.
#
# A link between two clock gates' branches sees their skew as hold, which
# cost release 1.0 about 2,100 hold buffers on 762 such links. Each half
# slice therefore takes its flops branch by branch, the west half in one
# order of branches and the east half in the reverse, so that a chain
# changes branch about twice for each branch in its slice.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $flops $first $last]

    set registers [lsort -integer -index 1 [lsearch -all -inline -index 3 $slice axil_clk]]
    set core      [lsearch -all -inline -index 3 $slice clk]
    set half      [expr {[llength $core] / 2}]
    set branches  [lsort -unique [lmap flop $core {lindex $flop 4}]]
    set west      {}
    foreach branch $branches {
        set group [lsearch -all -inline -exact -index 4 [lrange $core 0 [expr {$half - 1}]] $branch]
        lappend west {*}[lsort -integer -decreasing -index 2 $group]
    }
    set east      {}
    foreach branch [lreverse $branches] {
        set group [lsearch -all -inline -exact -index 4 [lrange $core $half end] $branch]
        lappend east {*}[lsort -integer -index 2 $group]
    }
    set members   [concat $registers $west $east]

    # A synchroniser's flop never ends a chain, because the port it would
    # then drive breaks the synchroniser's structure.
    while {[regexp {^u_(axil_)?rst_sync\.} [[lindex $members end 0] getName]]} {
        set index [lindex [lsearch -all -regexp -not [lmap member $members {[lindex $member 0] getName}] {^u_(axil_)?rst_sync\.}] end]
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
    lappend order $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s %8s  %-40s %s" chain flops lockups branches head tail]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]

    # Input port and its buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    lassign [lss_centre [lindex $members 0 0]] x y
    set buffer [lss_add_cell $block $lib_buffer "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net

    set lockups 0
    set changes 0
    set previous ""
    foreach member $members {
        lassign $member inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set launch [lindex $previous 0]
            set latch [lss_add_cell $block $lib_latch "scan_lockup_${chain}_$lockups" \
                [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        if {$previous ne "" && [lindex $previous 4] ne [lindex $member 4]} {
            incr changes
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $net
        }
        set previous $member
    }

    # Output port, freed from its tie cell, behind a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isOutputSignal}] 1]
        if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set buffer [lss_add_cell $block $lib_buffer "scan_out_buffer_$chain" [lindex $previous 1] [lindex $previous 2]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    $port connect $net

    puts $report [format "%-6d %6d %8d %8d  %-40s %s" $chain [llength $members] $lockups $changes \
        [[lindex $members 0 0] getName] [[lindex $previous 0] getName]]
}
close $report

# The new buffers and latches take their supplies from the grid's rules.
global_connect
utl::info FLW 923 "Stitched $count scan flops into $chains chains"
