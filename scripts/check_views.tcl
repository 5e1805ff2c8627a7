# ==============================================================================
# check_views.tcl : port timing of a routed level at one corner
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

set design   $::env(VIEW_DESIGN)
set corner   $::env(VIEW_CORNER)
set netlist  $::env(VIEW_NETLIST)
set sdc      $::env(VIEW_SDC)
set spef     $::env(VIEW_SPEF)
set out_file $::env(VIEW_TIMING)

# The block is timed flat, with the tile's netlist and SPEF in every tile
# instance, so that its views are held to the layout and not to the tile's
# own views
set tile_netlist [expr {[info exists ::env(VIEW_TILE_NETLIST)] ? $::env(VIEW_TILE_NETLIST) : ""}]
set tile_spef    [expr {[info exists ::env(VIEW_TILE_SPEF)] ? $::env(VIEW_TILE_SPEF) : ""}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [concat [liberty_files $corner] [sram_liberty_files]] {
  read_liberty $file
}
read_verilog $netlist
if {$tile_netlist ne ""} {
  read_verilog $tile_netlist
  link_design -hier $design
} else {
  link_design $design
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {$tile_netlist ne ""} {
  set tiles [get_cells -quiet * -filter "ref_name == sft_tile"]
  if {![llength $tiles]} {
    puts "Error: no tile instance in $netlist"
    exit 1
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# ------------------------------------------------------------------------------
# Clock of each port
# ------------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# The tile's views were written with the test inputs free, so that its shift
# arcs are in them, and they are freed here too. The block's views hold them
# as the SDC does.
set free_ports [expr {[info exists ::env(VIEW_FREE_PORTS)] ? $::env(VIEW_FREE_PORTS) : ""}]
foreach name $free_ports {
  unset_case_analysis [get_ports $name]
  set_input_delay 0 -clock [get_clocks clk] [get_ports $name]
}

# Each port is measured against the clock of its own budget
set port_clock [dict create]
foreach port $inputs {
  set path [find_timing_paths -from $port -path_delay max]
  if {[llength $path]} {
    dict set port_clock [get_full_name $port] [get_full_name [get_property [lindex $path 0] startpoint_clock]]
  }
}
foreach port $outputs {
  set path [find_timing_paths -to $port -path_delay max]
  if {[llength $path]} {
    dict set port_clock [get_full_name $port] [get_full_name [get_property [lindex $path 0] endpoint_clock]]
  }
}

# ------------------------------------------------------------------------------
# Measurement constraints
# ------------------------------------------------------------------------------

# Port delays count from the edge at the clock port, as the view's arcs do,
# and not from the mean register arrival that the SDC refers them to. Each
# group of arcs is measured with only its own ports constrained, and each
# path within one clock, so that no crossing exception of the SDC applies.
proc clear_port_delays {} {
  foreach clock [all_clocks] {
    unset_input_delay  -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
  }
}

proc ports_of_clock {ports clock} {
  global port_clock
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $port_clock $name] && [dict get $port_clock $name] eq $clock} {
      lappend found $port
    }
  }
  return $found
}

# The level above adds its own uncertainty to the view's checks, so the
# checks are measured without it.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold  0 $clock
}

# ------------------------------------------------------------------------------
# Arcs at each slew and load
# ------------------------------------------------------------------------------

set slews {10 20 40}
set loads {4 12}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc path_arrival {args} {
  set path [find_timing_paths {*}$args]
  if {![llength $path]} {
    return ""
  }
  get_property [lindex $path 0] arrival
}

set channel [open $out_file w]
puts $channel [join {corner slew_ps load_ff port related arc edge value_ps} \t]
set clocks [lmap clock [all_clocks] { get_full_name $clock }]

foreach slew $slews {
  foreach load $loads {
    set_input_transition $slew [all_inputs]
    set_load $load $outputs

    # Setup and hold at the inputs
    clear_port_delays
    foreach clock $clocks {
      set ports [ports_of_clock $inputs $clock]
      if {[llength $ports]} {
        set_input_delay 0 -clock [get_clocks $clock] $ports
      }
    }
    foreach port $inputs {
      set name [get_full_name $port]
      if {![dict exists $port_clock $name]} continue
      set clock  [dict get $port_clock $name]
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold  [get_property $port slack_min_$edge]
        if {[finite $setup]} {
          puts $channel [join [list $corner $slew $load $name $clock setup $edge [expr {$period - $setup}]] \t]
        }
        if {[finite $hold]} {
          puts $channel [join [list $corner $slew $load $name $clock hold $edge [expr {-$hold}]] \t]
        }
      }
    }

    # Clock to output and input to output, one clock at a time
    foreach clock $clocks {
      clear_port_delays
      set_output_delay 0 -clock [get_clocks $clock] $outputs
      foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {arc delay} {late max early min} {
            set value [path_arrival -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
            if {[finite $value]} {
              puts $channel [join [list $corner $slew $load $name $clock $arc $edge $value] \t]
            }
          }
        }
      }

      set sources [ports_of_clock $inputs $clock]
      if {![llength $sources]} continue
      set_input_delay 0 -clock [get_clocks $clock] $sources
      foreach source $sources {
        set source_name [get_full_name $source]
        foreach edge {rise fall} {
          foreach {arc delay} {late max early min} {
            set paths [find_timing_paths -from $source -${edge}_to $outputs -path_delay $delay \
                         -group_path_count [llength $outputs] -endpoint_path_count 1]
            foreach path $paths {
              set name [get_full_name [get_property $path endpoint]]
              set value [get_property $path arrival]
              if {[finite $value]} {
                puts $channel [join [list $corner $slew $load $name $source_name $arc $edge $value] \t]
              }
            }
          }
        }
      }
    }
  }
}
close $channel
puts "port timing of $design at corner $corner written to $out_file ([dict size $port_clock] timed ports)"
