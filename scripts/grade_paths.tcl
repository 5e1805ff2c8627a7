# ==============================================================================
# grade_paths.tcl : worst path to each endpoint of a final layout, one corner
# ==============================================================================

# Times a level's final database with the functional SDC of the grade that
# SFT_GRADE names, with one corner loaded as the sign-off times it, and
# writes the worst setup (slow corner) or hold (fast corner) path to each
# endpoint whose slack is below PATHS_SLACK_PS: endpoint, startpoint, slack,
# and the clock arrivals at both ends.

source flow/common/setup.tcl

set level  $::env(PATHS_LEVEL)
set dir    $::env(PATHS_DIR)
set corner $::env(PATHS_CORNER)
set limit  $::env(PATHS_SLACK_PS)
set delay  [expr {$corner eq "ff" ? "min" : "max"}]

# The level's settings read their folders from the environment
set views $::env(PATHS_TILE_VIEWS)
array set ::env [list TILE_DIR $dir TOP_DIR $dir TILE_SDC constraints/sft_tile.func.sdc \
  TOP_SDC constraints/sft_top.func.sdc TOP_TILE_LEF $views/sft_tile.lef TOP_TILE_CHAINS "" \
  TOP_TILE_LIBS "ss $views/sft_tile.ss.lib ff $views/sft_tile.ff.lib" \
  TOP_TILE_VIEW_LIBS "ss $views/sft_tile.ss.lib tt $views/sft_tile.tt.lib ff $views/sft_tile.ff.lib"]

if {$level eq "top"} {
  source flow/top/config.tcl
  read_libraries 1 [list $corner]
  read_tile_libraries $tile_view_libs
} else {
  source flow/tile/config.tcl
  read_libraries 0 [list $corner]
}
open_stage $dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/sft_$level.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $dir/final.$corner.spef

proc clock_arrival {path_end side} {
  set path [get_property $path_end $side]
  if {$path eq "" || $path eq "NULL"} {
    return "-"
  }
  format %.1f [get_property $path arrival]
}

set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set channel [open $::env(PATHS_OUT) w]
puts $channel "endpoint\tstartpoint\tslack_ps\tstart_clock\tend_clock"
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock   [get_property $path_end endpoint_clock]
  puts $channel [join [list [get_full_name $end] [get_full_name $start] \
    [format %.1f [get_property $path_end slack]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
}
close $channel
puts "paths: [llength $paths] endpoints below $limit ps at $corner ($delay)"
