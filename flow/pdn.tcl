# Power grid of gpm

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M9 straps and M8 ties over the core
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Lay each M8 strap midway between two rails
# M8 runs along the rails, so a strap over a rail of the other net would block every stack of that rail. The
# strap is 0.07 um wide, so it keeps 0.08 um from the 0.04 um stack pads on the rails half a row away. The deck
# asks 0.08 um beside any M8 edge 80 to 120 nm long, and a strap of 0.08 um has such edges at every end where a
# macro or the keep-out cuts it. The offset gives the strap's centre line.
set row_height 0.27
set m8_offset [expr {($m8_first_row + 0.5) * $row_height}]
set m8_spacing [expr {round($m8_pitch / 2 / $row_height) * $row_height - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing

# Stack from the M2 rails to every M9 crossing
# The stacks are held to two cut columns, because a stack as wide as the M9 strap blocks M3, M5 and M7 under it.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Stack from the macros' M4 stripes to every M9 crossing
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $row_halo $row_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns

pdngen -failed_via_report $results/failed_vias.rpt
