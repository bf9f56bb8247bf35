# Power grid

source flow/common.tcl
read_views
read_db $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails joined to M9 straps by via stacks; the M9 straps are the
# block pins.
#
# Current, at an assumed 60 mW at 0.7 V in 312 x 60 um: 86 mA, about 2.5 uA per um of each of the
# 112 VDD rails. Straps of each net every 6 um leave at most 3 um of rail (M1 and M2 together
# 0.028 ohm/um) on either side of a via stack, which drops under 1 uV. Some 5,000 single-cut stacks
# per net (about 0.1 ohm each) add about 2 uV. M9 straps of 1.6 um at a 6 um pitch cover 53% of M9,
# which carries no signals. The gap between two straps of one net (4.4 um) is shorter than the
# shortest row, the 6 um left in a tap buffer's channel, and than the narrowest macro (8.36 um), so
# every row and macro meets both nets. Single-cut stacks take about one track on M3 to M7 each, and
# avoid the V6 and V8 cut spacing faults of pdngen's default arrays.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4}] -spacing [expr {$::env(PDN_M9_PITCH) / 2 - $::env(PDN_M9_WIDTH)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# M8 straps in a grid of their own
# M8 runs parallel to the rails, so pdngen stops (PDN-0179) when M8 shares a grid with them. A grid
# without followpins takes the straps instead. It does not see the rails' via stacks, so each strap
# is centered on a rail of its own net and is narrower than the 0.54 um between the two rails of the
# other net around it, which keeps those stacks' M8 pads 0.1 um clear of the strap. The pitch is an
# odd number of rows, so VDD and VSS straps alternate on their own rails. The M8 to M9 cut pitch
# avoids the V8 spacing fault of the default via arrays.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset $::env(PDN_M8_OFFSET) -spacing [expr {$::env(PDN_M8_PITCH) / 2 - $::env(PDN_M8_WIDTH)}]
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: the M4 supply pins reach the M9 straps by via stacks
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1

# Build the grid. Its connectivity is checked once the cells are placed.
pdngen
write_db $build/3_pdn.odb
