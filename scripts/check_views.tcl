# ==============================================================================
# check_views.tcl : port timing of the routed tile at one corner
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

set corner   $::env(VIEW_CORNER)
set netlist  $::env(VIEW_NETLIST)
set sdc      $::env(VIEW_SDC)
set spef     $::env(VIEW_SPEF)
set out_file $::env(VIEW_TIMING)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [liberty_files $corner] {
  read_liberty $file
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design sft_tile

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Measurement constraints
# ------------------------------------------------------------------------------

set clock   [get_clocks clk]
set period  [get_property $clock period]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# The view was written with the test inputs free, so they are freed here too
foreach port $inputs {
  unset_case_analysis $port
}

# Port delays count from the edge at the clock port, as the view's arcs do,
# and not from the mean register arrival that the SDC refers them to.
unset_input_delay  -clock $clock $inputs
unset_output_delay -clock $clock $outputs
set_input_delay  0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# The block adds its own uncertainty to the view's checks, so the checks are
# measured without it.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold  0 $clock

# ------------------------------------------------------------------------------
# Arcs at each slew and load
# ------------------------------------------------------------------------------

set slews {10 20 40}
set loads {4 12}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set channel [open $out_file w]
puts $channel [join {corner slew_ps load_ff port arc edge value_ps} \t]

foreach slew $slews {
  foreach load $loads {
    set_input_transition $slew [all_inputs]
    set_load $load $outputs

    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold  [get_property $port slack_min_$edge]
        if {[finite $setup]} {
          puts $channel [join [list $corner $slew $load $name setup $edge [expr {$period - $setup}]] \t]
        }
        if {[finite $hold]} {
          puts $channel [join [list $corner $slew $load $name hold $edge [expr {-$hold}]] \t]
        }
      }
    }

    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {arc property} [list late arrival_max_$edge early arrival_min_$edge] {
          set value [get_property $port $property]
          if {[finite $value]} {
            puts $channel [join [list $corner $slew $load $name $arc $edge $value] \t]
          }
        }
      }
    }
  }
}
close $channel
puts "port timing of corner $corner written to $out_file"
