# ==============================================================================
# pdn.tcl : fit tile power grid
# ==============================================================================

source flow/common/setup.tcl
source flow/tile/config.tcl

open_stage $build_dir/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------

# The M5 straps are the tile's supply pins. The top crosses them with its own
# M6 straps.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

pdngen

# Every strap must span the die, as the top's M6 straps may cross it anywhere
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
      if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} {
        error "$net strap at x [expr {double([$wire xMin]) / [$block getDefUnits]}] um is cut short"
      }
    }
  }
}

save_stage $build_dir/pdn
