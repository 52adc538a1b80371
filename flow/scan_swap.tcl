# ============================================================================
# scan_swap.tcl
# Replace every flip-flop with its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_en port missing or unconnected"
}
set scan_en_net [$scan_en_port getNet]

# The kit's scan flops have the pins of DFFHQN and DFFLQN plus SE and SI, so
# each one is rebuilt in place under its own name. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_${flavour}"]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "no scan twin for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    lappend enables [list $name [$scan findITerm SE]]
    incr swapped
}

# Every register must now be a scan flop.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
        utl::error FLW 903 "[$inst getName] ($master) has no scan twin"
    }
}
# Scan enable tree
# The placer's buffering stops on a net to every scan flop (RSZ-2008),
# so scan_en reaches the flops through a tree of at most 24 loads a buffer.
# Loads are grouped by name, which keeps each unit's registers together, and
# timing repair later sizes the buffers.
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set loads [lmap entry [lsort -index 0 $enables] {lindex $entry 1}]
set level 0
while {[llength $loads] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set name "scan_en_tree_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
            $iterm connect $net
        }
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_en_net
}
utl::info FLW 904 "Scan flops swapped in: $swapped, scan enable tree of $level levels"
