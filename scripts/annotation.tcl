# ==============================================================================
# annotation.tcl : loaded drivers that lack parasitics
# ==============================================================================

# Writes the timer's list of unannotated drivers to REPORT and returns those
# that drive an input. An unused output (the carry of a spare adder bit) may
# lack parasitics, since nothing loads it, and an unconnected pin has the
# net NULL.
proc loaded_drivers_without_parasitics {report} {
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set bare {}
  foreach line [lrange [split [read $channel] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  close $channel
  return $bare
}
