# ============================================================================
# regions.tcl
# Placement regions for the lane strips
# ============================================================================

# Each region holds the instances listed in its member file, its mesh bank
# too, because the placer sees only the fixed cells of a region's own group.
# The placer keeps every other cell out of the region. Names that timing
# repair has since removed are skipped.
proc lss_region {name boxes members} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]

    set file [open $members]
    set added 0
    set gone 0
    foreach inst_name [split [string trim [read $file]] "\n"] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            incr gone
        } else {
            $group addInst $inst
            incr added
        }
    }
    close $file
    if {$added == 0} {
        utl::error FLW 911 "region $name: no instance of $members found"
    }
    utl::info FLW 912 [format "Region %-10s %6d instances, %d gone, in %d boxes" \
        $name $added $gone [llength $boxes]]
}

# A cell that belongs to no group but drives only cells of one group, such as
# a scan enable buffer, joins that group. Trees are settled from the leaves up.
proc lss_adopt_drivers {} {
    set block [ord::get_db_block]
    set adopted 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set groups {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        dict set groups [[$load getInst] getGroup] 1
                    }
                }
            }
            set found [dict keys $groups]
            if {[llength $found] == 1 && [lindex $found 0] ne "NULL"} {
                [lindex $found 0] addInst $inst
                incr changed
            }
        }
        incr adopted $changed
        if {$changed == 0} {
            break
        }
    }
    utl::info FLW 914 "Cells that join the group of their loads: $adopted"
}
