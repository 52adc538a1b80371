# ============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 pins
# ============================================================================

# Strap pitch from the 3% static drop limit (21 mV a rail at 0.7 V). The
# block keeps its own share under 1% (7 mV), because the chip's grid above M9
# adds to it. The densest load is a 256x128 macro, 6 mW over 16.72 x 84 um,
# about 6 uA/um2, and the cells average about 3.4 uA/um2 for 85 mW over
# 215 x 165 um. Each level feeds the one below from straps at pitch p, so a
# strip of width b carries J b a micron and drops J b r p^2 / 8 between
# feeds (r in ohm/um from the extraction rules at the strap width):
#
#   level           b (um)  r (ohm/um)  p (um)  drop at 6 uA/um2
#   M1+M2 rails       0.54     15.2       5.4      0.18 mV
#   M5 0.12 um        5.4       3.80      5.4      0.45 mV
#   M6 0.288 um       5.4       1.32     10.8      0.62 mV
#   M7 0.544 um      10.8       0.74     21.6      2.78 mV
#   M8 1.6 um        21.6       0.21     21.6      1.58 mV
#
# The sum, 5.6 mV or 0.8%, stays under the block's share with the vias, and
# the M9 straps are the block's pins, where the chip feeds the grid.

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

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.000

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
