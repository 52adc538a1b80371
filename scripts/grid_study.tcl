# ============================================================================
# grid_study.tcl
# Static drop and signal tracks of a power grid
# ============================================================================

set out $::env(STUDY_OUT)
file mkdir $out
set power_file $::env(STUDY_POWER)
set cell_scale 1.0
if {[info exists ::env(STUDY_CELL_SCALE)]} {
    set cell_scale $::env(STUDY_CELL_SCALE)
}

# ----------------------------------------------------------------------------
# Instance power at the workload
# ----------------------------------------------------------------------------

# With the activity given, the run only writes each instance's power and
# stops. The drop is analysed in a later run without Liberty, because once
# Liberty is read the solver adds its own power to every figure set here.
if {[info exists ::env(STUDY_VCD)]} {
    # Power of each SRAM macro in the specification, in place of the abstracts
    set macro_mw {fakeram7_128x64 3.0 fakeram_256x64 4.0 fakeram_256x128 6.0}

    suppress_message STA 1212
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*] 0]
        }
    }
    foreach macro [dict keys $macro_mw] {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $::env(STUDY_ODB)
    read_spef $::env(STUDY_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(STUDY_SDC)
    set_propagated_clock [all_clocks]
    read_vcd -scope $::env(STUDY_SCOPE) $::env(STUDY_VCD)

    set table [open $power_file.part w]
    foreach inst [[ord::get_db_block] getInsts] {
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL" || ![$sta_inst is_leaf]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_mw $master]} {
            set watts [expr {[dict get $macro_mw $master] * 1e-3}]
        } else {
            set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
        }
        if {$watts > 0} {
            puts $table "[string map {\\ {}} [$inst getName]]\t$watts"
        }
    }
    close $table
    file rename -force $power_file.part $power_file
    puts "grid_study: wrote $power_file"
    exit
}

read_db $::env(STUDY_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A proposed grid replaces the one in the database. Signal routing stays,
# since the drop analysis reads only the supply nets.
if {[info exists ::env(STUDY_PDN)] && $::env(STUDY_PDN) ne ""} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    source $::env(STUDY_PDN)
    pdngen
}

# ----------------------------------------------------------------------------
# Grid statistics
# ----------------------------------------------------------------------------

# Straps by layer and cuts by via layer, for each net
set stats [open $out/grid.rpt w]
foreach name {VDD VSS} {
    set straps [dict create]
    set cuts [dict create]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict incr straps "[[$box getTechLayer] getName] [$box getWireShapeType]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    dict incr cuts [[$shape getTechLayer] getName]
                }
            }
        }
    }
    foreach key [lsort [dict keys $straps]] {
        puts $stats [format "%-4s shapes %-14s %7d" $name $key [dict get $straps $key]]
    }
    foreach key [lsort [dict keys $cuts]] {
        puts $stats [format "%-4s cuts   %-14s %7d" $name $key [dict get $cuts $key]]
    }
}

# Distance from each end of a rail segment to its nearest via stack. The
# rails are thin, so a strong cell at a long end sets the worst drop.
foreach name {VDD VSS} {
    set rails {}
    set stacks [dict create]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            } elseif {[$box isVia] && [$box getTechVia] eq "NULL"} {
                set bottom [[[$box getBlockVia] getBottomLayer] getName]
                if {$bottom eq "M2"} {
                    dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    set ends {}
    set bare 0
    foreach rail $rails {
        lassign $rail centre x0 x1
        set inside {}
        if {[dict exists $stacks $centre]} {
            foreach x [dict get $stacks $centre] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend inside $x
                }
            }
        }
        if {[llength $inside] == 0} {
            incr bare
            continue
        }
        set inside [lsort -integer $inside]
        lappend ends [expr {[lindex $inside 0] - $x0}] [expr {$x1 - [lindex $inside end]}]
    }
    set ends [lsort -integer -decreasing $ends]
    set long [llength [lmap gap $ends {expr {$gap > 2700 ? $gap : [continue]}}]]
    puts $stats [format "%-4s rail ends %5d, longest %.3f um to a stack, %4d over 2.7 um, %d segments without a stack" \
        $name [llength $ends] [expr {[lindex $ends 0] / 1000.0}] $long $bare]
}

# Signal tracks taken by the grid on M5 to M7. A track is taken over the
# length of a supply shape when a minimum-width wire on it would break the
# layer's spacing to that shape. The share is weighted by length over the
# core, so straps cut short by a macro count only where they run.
set core [$block getCoreArea]
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
        set span [expr {[$core yMax] - [$core yMin]}]
    } else {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
        set span [expr {[$core xMax] - [$core xMin]}]
    }
    set inside {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend inside $track
        }
    }
    set tracks $inside

    set taken 0.0
    set whole 0
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {[$layer getDirection] eq "VERTICAL"} {
                    set edge_low [$box xMin]
                    set edge_high [$box xMax]
                    set length [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
                } else {
                    set edge_low [$box yMin]
                    set edge_high [$box yMax]
                    set length [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
                }
                set count 0
                foreach track $tracks {
                    if {$track > $edge_low - $keep && $track < $edge_high + $keep} {
                        incr count
                    }
                }
                set taken [expr {$taken + $count * double($length) / $span}]
                if {$length >= 0.99 * $span} {
                    incr whole $count
                }
            }
        }
    }
    set total [llength $tracks]
    puts $stats [format "tracks %-3s %5d in the core, %7.1f taken (%5.2f%%), %5d of them under full-length straps" \
        $layer_name $total $taken [expr {100.0 * $taken / $total}] $whole]
}
close $stats
puts [exec cat $out/grid.rpt]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Cell power can be scaled to stand for the same power in a smaller core,
# while the macros keep theirs. The table holds names without escapes, with
# the power in watts in the last column.
set powers [dict create]
set table [open $power_file]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set powers [lindex $fields 0] [lindex $fields end]
}
close $table

set cells_w 0.0
set macros_w 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} {
        continue
    }
    set watts [dict get $powers $name]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macros_w [expr {$macros_w + $watts}]
    } else {
        set watts [expr {$watts * $cell_scale}]
        set cells_w [expr {$cells_w + $watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}
puts [format "grid_study: power cells %.3f mW (scale %s), macros %.3f mW" \
    [expr {$cells_w * 1e3}] $cell_scale [expr {$macros_w * 1e3}]]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Same sheet values for M8 and M9 as the workload analysis, which the
# platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv

    # Worst node, and how many cell supply pins lie above the block's own
    # share of the limit (7 mV)
    set file [open $out/$name.voltage.csv]
    gets $file
    set drops {}
    set worst -1.0
    while {[gets $file line] >= 0} {
        lassign [split $line ","] inst pin layer x y volts
        set drop [expr {$name eq "VDD" ? 0.7 - $volts : $volts}]
        lappend drops $drop
        if {$drop > $worst} {
            set worst $drop
            set where "$inst $layer $x $y"
        }
    }
    close $file
    set drops [lsort -real $drops]
    set over [expr {[llength $drops] - [lsearch -real -bisect $drops 0.007] - 1}]
    set tail [lindex $drops [expr {int(0.999 * [llength $drops])}]]
    puts [format "grid_study: %s worst %5.2f mV (%.2f%%) at %s, 99.9%% of pins within %.2f mV, %d pins above 7 mV" \
        $name [expr {$worst * 1e3}] [expr {100.0 * $worst / 0.7}] $where [expr {$tail * 1e3}] $over]
}
puts "grid_study: done"
