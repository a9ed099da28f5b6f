# Power grid of gpm

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps over the core
# The deck asks 1 um between M9 edges of 1 um or more, so the straps are 0.76 um wide at a step of 1.76 um.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Stack from the M2 rails to every M9 crossing
# The stacks are held to two cut columns, because a stack as wide as the M9 strap blocks M3, M5 and M7 under it.
# The grid has no M8 straps. M8 runs along the rails, and the deck asks 1 um beside any M8 edge of 1 um or
# more, which no strap can keep from the stack pads on the rails a row away.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns

# Stack from the macros' M4 stripes to every M9 crossing
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $row_halo $row_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns

pdngen -failed_via_report $results/failed_vias.rpt

# Widen the M8 pads of the stacks
# The via rule gives a pad only as high as the V8 cut, and the deck asks 0.06 um of M8 with edges under
# 0.4 um, so every M9 via gets an M8 rectangle 0.06 um high over its pad.
set m8 [[ord::get_db_tech] findLayer M8]
set pad_half_length [expr {round($stack_pad_length / 2 * $dbu)}]
set pad_half_height [expr {round($stack_pad_height / 2 * $dbu)}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL" || [[$sbox getBlockVia] getBottomLayer] ne $m8} {
        continue
      }
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire $m8 [expr {$x - $pad_half_length}] [expr {$y - $pad_half_height}] \
        [expr {$x + $pad_half_length}] [expr {$y + $pad_half_height}] DRCFILL
    }
  }
}
