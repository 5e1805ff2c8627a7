# ==============================================================================
# final.tcl : fill, checks, extraction and reports of the final stage
# ==============================================================================

proc place_fill {fill_cells} {
  filler_placement $fill_cells
  global_connect
}

# Written before extraction, which drops the router's patches
proc save_final_stage {base tap_cell fill_cells} {
  save_stage $base
  write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $base.v
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Failures are recorded here and end the run after the reports
proc check_final_layout {base} {
  if {[catch {check_placement -verbose -report_file_name $base.legal.rpt}]} {
    record_failure "illegal placement, see $base.legal.rpt"
  }
  detailed_route -check_only -output_drc $base.drc.rpt
  set channel [open $base.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$violations} {
    record_failure "$violations routing violations, see $base.drc.rpt"
  }
  set antennas [check_antennas -report_file $base.antenna.rpt]
  if {$antennas} {
    record_failure "$antennas antenna violations, see $base.antenna.rpt"
  }
  check_supplies {VDD VSS} 1
}

# ------------------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner gets the same SPEF
proc extract_final_parasitics {base corners} {
  extract_parasitics -ext_model_file $::rcx_rules
  foreach corner $corners {
    write_spef $base.$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $base.$corner.spef
  }
}

proc report_final_stage {base} {
  report_stage         $base.timing.rpt
  report_clock_tree    $base.clock.rpt
  report_design_area > $base.area.rpt
  report_cell_usage  > $base.cells.rpt
  report_vt_share      $base.vt.rpt
  report_utilization   $base.utilization.rpt
}
