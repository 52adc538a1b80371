# ============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 pins
# ============================================================================

# Strap pitch from the 3% static drop limit (21 mV a rail at 0.7 V). The
# block keeps its own share under 1% (7 mV), because the chip's grid above M9
# adds to it. The densest load is a 256x128 macro, 6 mW over 16.72 x 84 um,
# about 6 uA/um2. Each level feeds the one below from straps at pitch p, so a
# strip of width b carries J b a micron and drops J b r p^2 / 8 between
# feeds (r in ohm/um from the database's sheet resistance at the width):
#
#   level           b (um)  r (ohm/um)  p (um)  drop at 6 uA/um2
#   M1+M2 rails       0.54     27.9       5.4      0.33 mV
#   M5 0.12 um        5.4       3.86       5.4      0.46 mV
#   M6 0.288 um       5.4       1.32      10.8      0.62 mV
#   M7 0.288 um      10.8       1.39      10.8      1.31 mV
#   M8 1.6 um        10.8       0.21      10.8      0.20 mV
#
# The sum, 2.9 mV or 0.4%, leaves the rest of the block's share to the vias
# and the rail ends. M8 and M9 carry no signals, so they take the density
# and M7 stays narrow, where each strap costs signal tracks.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set m5_offset 0.300
set m5_pitch  5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.000

# ----------------------------------------------------------------------------
# Strap pairs at rail ends
# ----------------------------------------------------------------------------

# A rail is fed only through its M2 to M5 vias, so a strong cell at a rail
# end draws its current along the thin rail from the nearest via. The rows
# stop at the core edges and at every macro halo, with no regard to the M5
# pitch, and in release 1.0 two clock buffers on one VSS rail 5.2 um from
# its first via set the worst drop of the block. Each row end therefore gets
# an M5 pair within 0.7 um of it, unless a regular pair already lies there.
# A new pair keeps 0.2 um from a regular one, because pdngen drops a strap
# placed at the minimum spacing.
set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set pair_width 0.312
set clearance  0.200
set margin     0.100
set reach      0.600

set starts {}
set stops {}
foreach row [$block getRows] {
    lappend starts [expr {double([[$row getBBox] xMin]) / $micron}]
    lappend stops [expr {double([[$row getBBox] xMax]) / $micron}]
}

set regular {}
for {set left [expr {$core_left + $m5_offset - 0.060}]} {$left < $core_right} {set left [expr {$left + $m5_pitch}]} {
    lappend regular $left
}

set extra {}
foreach {edges side} [list [lsort -unique -real $starts] west [lsort -unique -real $stops] east] {
    foreach edge $edges {
        if {$side eq "west"} {
            set low [expr {$edge + $margin}]
        } else {
            set low [expr {$edge - $margin - $pair_width - $reach}]
        }
        set high [expr {$low + $reach}]

        set covered 0
        foreach left $regular {
            if {$left >= $low && $left <= $high} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }

        set left [expr {$side eq "west" ? $low : $high}]
        foreach other $regular {
            if {$other < $left + $pair_width + $clearance && $other + $pair_width > $left - $clearance} {
                if {$side eq "west"} {
                    set left [expr {$other + $pair_width + $clearance}]
                } else {
                    set left [expr {$other - $pair_width - $clearance}]
                }
            }
        }
        lappend extra $left
    }
}

foreach left $extra {
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -number_of_straps 1 \
        -offset [format %.3f [expr {$left + 0.060 - $core_left}]]
}

# ----------------------------------------------------------------------------
# Core connections
# ----------------------------------------------------------------------------

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 to V8 tighter than the DRC deck allows, which shows only at
# sign-off, so these via arrays get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 stripes across the whole macro.
# The core's M5 straps pass over them and take a via at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
