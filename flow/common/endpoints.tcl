# ==============================================================================
# endpoints.tcl : worst hold endpoints and their path class
# ==============================================================================

# Path class from the two ends of the path. A path into a scan input is a
# shift path, whether it starts at a flop or at a port. Chain covers the
# result chain between tiles, which runs through the chain_in and chain_out
# ports of every tile.
proc hold_path_class {start end} {
  set end_pin  [lindex [split $end /] end]
  set end_base [lindex [split $end_pin {[}] 0]
  if {$end_pin in {SI SE} || [string match scan_in* $end_base] || [string match scan_out* $end]} {
    return scan
  }
  if {[string match *chain_* $start] || [string match *chain_* $end]} {
    return chain
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  foreach name [list $start $end] {
    if {[regexp {^u_tile[0-7]/} $name]} {
      return tile
    }
  }
  return register
}

# The COUNT worst hold endpoints at CORNER, one path each
proc report_hold_endpoints {report_file corner count} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no hold path found at $corner"
  }
  # Each path group gives its own worst paths, so they are merged here
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  set channel [open $report_file w]
  puts $channel [format "%-4s %9s  %-9s %-56s %s" rank slack_ps class endpoint startpoint]
  set rank 0
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack end start
    puts $channel [format "%-4d %9.1f  %-9s %-56s %s" [incr rank] $slack [hold_path_class $start $end] $end $start]
  }
  close $channel
}
