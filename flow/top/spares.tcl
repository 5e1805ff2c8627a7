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

add_spare_groups $build_dir/spares.rpt

save_stage $build_dir/spares

check_supplies {VDD VSS}
finish_checks
