# ==============================================================================
# spares.tcl : block spare cell groups, placed after global placement
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/top/config.tcl

read_libraries 1
read_tile_libraries
open_stage $build_dir/global_place.odb

set groups [place_spare_groups {*}$spare_grid $spare_radius $build_dir/spares.rpt]
incr groups [fill_spare_gaps $groups $spare_gap 2.0 $build_dir/spares.rpt]
protect_spares
global_connect
check_spares $groups
if {$groups != $spare_groups} {
  record_failure "spares: $groups groups placed, the plan has $spare_groups"
}

save_stage $build_dir/spares

check_supplies {VDD VSS}
finish_checks
