# ============================================================================
# release_regions.tcl
# Hand the lane strips from global to detailed placement
# ============================================================================

# The regions keep each lane in its strip through global placement. The
# detailed placer legalises a region's cells with a simple corner-filling
# method that stops on a lane strip with DPL-0017, so the regions are
# removed here and the cells are legalised where global placement put them.
# Each strip's boxes stay on the block as a property for the floorplan check.

set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbStringProperty_create $block "region $name" $boxes
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    utl::info FLW 913 "Region $name released before detailed placement"
}
