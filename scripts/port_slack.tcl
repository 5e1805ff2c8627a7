# ==============================================================================
# port_slack.tcl : worst slack of each port group
# ==============================================================================

source flow/common/setup.tcl
source scripts/handoff_views.tcl

set design     $::env(SLACK_DESIGN)
set corner     $::env(SLACK_CORNER)
set netlist    $::env(SLACK_NETLIST)
set spef       $::env(SLACK_SPEF)
set sdc        $::env(SLACK_SDC)
set origin     $::env(SLACK_ORIGIN)
set table_file $::env(SLACK_TABLE)
set macro_libs [expr {[info exists ::env(SLACK_MACRO_LIBS)] ? $::env(SLACK_MACRO_LIBS) : ""}]
set macro_lefs [expr {[info exists ::env(SLACK_LEFS)] ? $::env(SLACK_LEFS) : ""}]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAILED: $text"
}

if {$origin ni {handoff signoff}} {
  error "SLACK_ORIGIN must be handoff or signoff, not $origin"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set clk_scan_in  [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { string cat scan_in \[ $bit \] }]
set clk_scan_out [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { string cat scan_out \[ $bit \] }]

set port_groups [dict create \
  sft_top [dict create \
    "strip input"   {strip_valid strip_last strip_data[*] strip_ready} \
    "result link"   {res_valid res_last res_data[*] res_ready} \
    "APB"           {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr} \
    "scan and test" [concat $clk_scan_in $clk_scan_out scan_en test_mode] \
    "scan chain 12" {scan_in[12] scan_out[12]} \
    "resets"        {rst_n presetn} \
    "clocks"        {clk pclk}] \
  sft_tile [dict create \
    "window"        {win_valid win_data[*] win_credit} \
    "template"      {tpl_rd tpl_addr[*] tpl_data[*]} \
    "configuration" {cfg_amp_gain[*] cfg_pos_gain[*]} \
    "reset"         {rst_n} \
    "scan enable"   {scan_en} \
    "result chain"  {chain_in_valid chain_in_data[*] chain_out_valid chain_out_data[*]} \
    "scan chains"   {scan_in[*] scan_out[*]} \
    "clock"         {clk}]]

if {![dict exists $port_groups $design]} {
  error "no port groups for $design"
}
set groups [dict get $port_groups $design]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_handoff_level $design $corner $netlist $macro_libs $macro_lefs

# The parasitics are read ahead of the SDC, as the sign-off reads them,
# because the sign-off library chooses its reference pins from the clock
# arrivals while the SDC is read
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set channel [open $sdc]
set sdc_text [read $channel]
close $channel

# The hand-off SDC must stand alone, so every source is refused while it is
# read and no procedure of the sign-off library may exist afterwards
set library_procs {::at_mean_arrival ::mean_clock_arrival}
if {$origin eq "handoff"} {
  rename ::source ::refused_source
  proc ::source {args} {
    error "the hand-off SDC sources $args"
  }
}

set ::clock_tree_built 1
try {
  read_constraints $sdc
} on error {message} {
  fail "reading $sdc: $message"
}

if {$origin eq "handoff"} {
  rename ::source {}
  rename ::refused_source ::source
  foreach name $library_procs {
    if {[llength [info commands $name]]} {
      fail "$name exists after reading the hand-off SDC"
    }
  }
  if {[namespace exists ::clock_arrival]} {
    fail "the namespace ::clock_arrival exists after reading the hand-off SDC"
  }
} else {
  foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $sdc_text] {
    set words [set ::$variable]
    set pin [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
    puts "reference $variable: -clock $clock -reference_pin $pin"
  }
}
if {[llength $unmatched_queries]} {
  fail "queries of $sdc that match nothing: $unmatched_queries"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Group membership
# ------------------------------------------------------------------------------

# Every port must fall in exactly one group, and the clock groups must hold
# exactly the ports that carry a clock
set member [dict create]
foreach port [get_ports *] {
  dict set member [get_full_name $port] {}
}
dict for {group patterns} $groups {
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    if {![dict exists $member $name]} {
      fail "$group names $name, which is no port"
      continue
    }
    dict set member $name [concat [dict get $member $name] [list $group]]
  }
}
dict for {name found} $member {
  if {[llength $found] != 1} {
    fail "port $name falls in [llength $found] groups: [join $found {, }]"
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_groups {}
foreach name $clock_ports {
  if {[dict exists $member $name] && [llength [dict get $member $name]] == 1} {
    lappend clock_groups [lindex [dict get $member $name] 0]
  }
}
set clock_groups [lsort -unique $clock_groups]
foreach group $clock_groups {
  foreach port [get_ports -quiet [dict get $groups $group]] {
    if {[get_full_name $port] ni $clock_ports} {
      fail "the clock group $group holds [get_full_name $port], which carries no clock"
    }
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Worst slack over the paths from the inputs and to the outputs of a group,
# or "no path"
proc group_slack {ports delay} {
  set paths {}
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    lappend paths {*}[find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set slacks [lmap path $paths { get_property $path slack }]
  if {![llength $slacks]} {
    return "no path"
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

set table [open $table_file w]
puts $table [join {group ports setup_ps hold_ps} \t]
dict for {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {$group in $clock_groups} {
    set setup clock
    set hold  clock
  } else {
    set setup [group_slack $ports max]
    set hold  [group_slack $ports min]
  }
  puts $table [join [list $group [llength $ports] $setup $hold] \t]
  puts [format "%-14s %4d ports  setup %10s  hold %10s" $group [llength $ports] $setup $hold]
}
close $table

if {[llength $failures]} {
  file delete $table_file
  exit 1
}
