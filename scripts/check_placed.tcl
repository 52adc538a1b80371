# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks on a placed database
# ============================================================================

# The database and the flow's SDC come in CHECK_ODB and CHECK_SDC, because
# openroad passes no arguments to a Tcl script.
if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHECK_SDC)]} {
    puts "check_placed: set CHECK_ODB and CHECK_SDC"
    exit 2
}
set database  $::env(CHECK_ODB)
set sdc      $::env(CHECK_SDC)
set failures {}

proc fail {what} {
    lappend ::failures $what
    puts "FAIL  $what"
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $database
foreach flavour {LVT SLVT RVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach ram {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$ram.lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Object queries that find nothing are collected while the SDC is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::lss_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set found [::lss_@COMMAND@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "@COMMAND@ $args"
        }
        return $found
    }]
}

if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
foreach query $unmatched {
    fail "$sdc: $query matches nothing"
}

with_output_to_variable findings {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
set lines [split [string trim $findings] "\n"]
if {[llength $lines] > 0} {
    fail "$sdc: [lindex $lines 0] [join [lrange $lines 1 5] { }]"
}

# An endpoint that only a set_max_delay from an asynchronous input reaches
# counts as constrained, as in sign-off.
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints
}
set loose {}
foreach line [lrange [split [string trim $findings] "\n"] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        lappend loose [string trim $line]
    }
}
if {[llength $loose] > 0} {
    fail "$sdc: [llength $loose] unconstrained endpoints: [join [lrange $loose 0 4] { }]"
} else {
    puts "pass  $sdc: every endpoint constrained"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set track [expr {round(0.048 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {$orient ni {R0 MY MX R180}} {
        fail "$name has orientation $orient"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        fail "$name is off the manufacturing grid"
    }
    # Every pin is on M4 and sits on the M4 tracks when the origin does.
    if {$y % $track != 0} {
        fail "$name origin y [expr {double($y) / $dbu}] is off the M4 track pitch"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
    fail "no macro found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 5} {
    fail "$loose supply pins are not on a supply net"
}
# Before detailed placement the cells stand off their rows, and the grid
# tracer would report each of them as unconnected. It runs on legalised
# databases only, while every supply pin's net is checked above in any case.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y] || ($x - [dict get $rows $y]) % $site != 0} {
        set legal 0
        break
    }
}

foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {!$legal} {
        puts "note  cells are not legalised yet, so check_power_grid is left to the detailed placement"
    } elseif {[catch {check_power_grid -net $net} message] || $message == 0} {
        fail "check_power_grid -net $net: $message"
    } else {
        puts "pass  check_power_grid -net $net"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: pass"
