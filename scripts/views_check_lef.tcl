# ============================================================================
# views_check_lef.tcl
# LEF abstract read back against the SS model
# ============================================================================

set folder $::env(VIEWS_DIR)

# The database brings the technology, and the abstract joins it as a macro
read_db $::env(VIEWS_ODB)
read_lef $folder/tulameen_lss.lef

set master [[ord::get_db] findMaster tulameen_lss]
if {$master eq "NULL"} {
    error "views-check: tulameen_lss.lef has no macro tulameen_lss"
}
if {[$master getType] ne "BLOCK"} {
    error "views-check: tulameen_lss is of class [$master getType], not BLOCK"
}
if {[llength [$master getObstructions]] == 0} {
    error "views-check: tulameen_lss.lef has no obstructions"
}

# Pins and their shapes
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
        error "views-check: pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend signals [$mterm getName]
    }
}
if {[llength $supplies] == 0} {
    error "views-check: tulameen_lss.lef has no supply pin"
}

# The same signal pins as the timing model, which lists the supplies as
# plain inputs
read_liberty $folder/tulameen_lss_ss.lib
set ports {}
foreach port [get_lib_pins tulameen_lss_ss/tulameen_lss/*] {
    if {![$port is_bus] && [$port name] ni $supplies} {
        lappend ports [$port name]
    }
}
set only_lef {}
foreach name $signals {
    if {$name ni $ports} {
        lappend only_lef $name
    }
}
set only_lib {}
foreach name $ports {
    if {$name ni $signals} {
        lappend only_lib $name
    }
}
if {[llength $only_lef] > 0 || [llength $only_lib] > 0} {
    error "views-check: the LEF and the SS model differ in their signal pins\
           (only in the LEF: [lrange $only_lef 0 4], only in the model: [lrange $only_lib 0 4])"
}

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "tulameen_lss.lef     %.2f x %.2f um  %d signal pins  %d supply pins  %d obstructions" \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
    [llength $signals] [llength $supplies] [llength [$master getObstructions]]]

# ----------------------------------------------------------------------------
# Supply pins against the grid
# ----------------------------------------------------------------------------

# The chip joins the block on its M9 straps, so each supply pin of the
# abstract must hold exactly the M9 straps of its net in the database.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        error "views-check: the database has no net $supply"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                                     [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
    }
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        error "views-check: tulameen_lss.lef has no pin $supply"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
                error "views-check: pin $supply of tulameen_lss.lef has a shape off M9"
            }
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set straps [lsort -unique $straps]
    set shapes [lsort -unique $shapes]
    if {[llength $straps] == 0} {
        error "views-check: the database has no M9 strap on $supply"
    }
    if {$straps ne $shapes} {
        error "views-check: pin $supply of tulameen_lss.lef has [llength $shapes] M9 shapes, and the grid\
               [llength $straps] M9 straps that differ from them"
    }
    puts [format "%-20s %s  %d M9 shapes, equal to the grid's straps" tulameen_lss.lef $supply [llength $shapes]]
}
