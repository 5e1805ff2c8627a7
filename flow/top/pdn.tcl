# ==============================================================================
# pdn.tcl : block power grid
# ==============================================================================

source flow/common/setup.tcl
source flow/top/config.tcl

open_stage $build_dir/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Block grid
# ------------------------------------------------------------------------------

# Rails and M5 straps serve the cells of the spine and the channels, M6
# straps cross the whole block, and the M8 and M9 mesh on top feeds them all.
# M6 and M8 both run east to west, so M6 is fed from the M9 straps by stacked
# vias through M7 and M8. The M9 straps are the block's supply pins.
define_pdn_grid -name block -voltage_domains CORE -pins M9

set m6_offset [expr {$m6_pitch / 2}]
set m8_offset [expr {$m6_offset + ($m6_width + $m6_spacing) / 2 + $m6_pitch / 2 \
                     - ($mesh_width + $mesh_spacing) / 2}]

add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid block -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid block -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid block -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M9} -cut_pitch $stack_bar_pitch -max_columns $stack_columns
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The tiles' M5 straps are their supply pins, taken by the M6 straps above.
define_pdn_grid -name tiles -macro -cells sft_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# The SRAMs' supply pins are M4 bars across the macro, taken by the M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Rails and straps that reach the die edge become pin shapes too. Only the M9
# straps are meant as the block's supply pins, so the other shapes are taken
# off the pins and stay as wires.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

save_stage $build_dir/pdn
