# ============================================================================
# release_regions.tcl
# Hand the lane strips from global to detailed placement
# ============================================================================

# The regions keep each lane in its strip through global placement. The
# detailed placer legalises a region's cells with a simple corner-filling
# method that stops on a lane strip with DPL-0017, so the regions are
# removed here and the cells are legalised where global placement put them.
# Global placement leaves a few cells over a mesh bank's keep-out, which the
# legaliser would push out of the strip, so each member that lies outside
# its region's boxes is first moved to the nearest point a micron inside them.
# Each strip's boxes stay on the block as a property for the floorplan check.

set block [ord::get_db_block]
set inset [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach region [$block getRegions] {
    set name [$region getName]
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Members outside the boxes
    set moved 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[$inst isFixed]} {
                continue
            }
            set outline [$inst getBBox]
            set width  [expr {[$outline xMax] - [$outline xMin]}]
            set height [expr {[$outline yMax] - [$outline yMin]}]
            lassign [$inst getLocation] x y
            set best {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set nx [expr {min(max($x, $x0 + $inset), $x1 - $width - $inset)}]
                set ny [expr {min(max($y, $y0 + $inset), $y1 - $height - $inset)}]
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $nx $ny]
                }
            }
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y + $height <= $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                $inst setLocation [lindex $best 1] [lindex $best 2]
                incr moved
            }
        }
        odb::dbGroup_destroy $group
    }

    odb::dbStringProperty_create $block "region $name" [concat {*}$boxes]
    odb::dbRegion_destroy $region
    utl::info FLW 913 "Region $name released before detailed placement, $moved cells moved into it"
}
