# ==============================================================================
# sram_timing.tcl : clock arrival and worst paths at each SRAM
# ==============================================================================

source flow/common/setup.tcl
source flow/top/config.tcl

set corner $::env(SRAM_CORNER)
set dir    $::env(SRAM_DIR)

read_libraries 1 [list $corner]
read_tile_libraries $tile_view_libs
open_stage $dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/sft_top.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $dir/final.$corner.spef

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

set channel [open $::env(SRAM_ARRIVALS) w]
puts $channel "sram\tlate_ps\tearly_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [get_pins "[$inst getName]/clk"]
  puts $channel [format "%s\t%.1f\t%.1f" [$inst getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  incr count
}
close $channel
if {$count != 10} {
  error "$count SRAMs found, 10 expected"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

proc worst {paths} {
  expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}
}

# Paths that cross clocks are bounded by set_max_delay and have no hold
# check, so those cells read "-"
set channel [open $::env(SRAM_PATHS) w]
puts $channel "sram\tgroup\tsetup_ps\thold_ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach group {ce_in we_in addr_in* wd_in*} {
    set pins [get_pins $name/$group]
    puts $channel [join [list $name [string trimright $group *] \
      [worst [find_timing_paths -to $pins -path_delay max]] [worst [find_timing_paths -to $pins -path_delay min]]] \t]
  }
  set clock [get_pins $name/clk]
  puts $channel [join [list $name rd_out \
    [worst [find_timing_paths -from $clock -path_delay max]] [worst [find_timing_paths -from $clock -path_delay min]]] \t]
  regsub {\.u_ram$} $name {.u_clock_gate.u_icg} gate
  set enable [get_pins -quiet $gate/ENA]
  if {[llength $enable]} {
    puts $channel [join [list $name gate_enable \
      [worst [find_timing_paths -to $enable -path_delay max]] [worst [find_timing_paths -to $enable -path_delay min]]] \t]
  }
}
close $channel
