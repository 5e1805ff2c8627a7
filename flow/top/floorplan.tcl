# ==============================================================================
# floorplan.tcl : block die, macros, keep-out, taps and pins
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/top/config.tcl

read_physical_views 1
read_lef $tile_lef
read_libraries 1
read_tile_libraries
read_verilog $::env(TOP_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF view of $master_name"
  }
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# ------------------------------------------------------------------------------
# Macros by hierarchy
# ------------------------------------------------------------------------------

# Each macro is known by its master and by the index in its instance path
# (u_tile3, u_template_store/u_tpl3/u_ram, u_peak_finder/u_strip_buf1/u_ram).
set macro_kinds {
  sft_tile        tile     {u_tile(\d+)}
  fakeram_256x64  template {u_tpl(\d+)}
  fakeram_256x128 strip    {u_strip_buf(\d+)}
}

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {kind_master kind pattern} $macro_kinds {
    if {$master ne $kind_master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "[$inst getName] ($master) has no index in its path"
    }
    dict set macros $kind $index $inst
  }
}

set tile_count [dict size [dict get $macros tile]]
set rows       [expr {$tile_count / 2}]
if {$tile_count % 2 || [dict size [dict get $macros template]] != $tile_count ||
    [dict size [dict get $macros strip]] != 2} {
  error "expected two columns of tiles, a template SRAM per tile and two strip buffers"
}

lassign [size_of sft_tile]        tile_width     tile_height
lassign [size_of fakeram_256x64]  template_width template_height
set strip_width [lindex [size_of fakeram_256x128] 0]

# The tile routes on M1 to M5, and the block crosses it only on M6 and above.
# An abstract that leaves gaps on those layers would let the block's M5
# straps and wires run over the tile, so it is refused.
set tile_master [[ord::get_db] findMaster sft_tile]
foreach layer {M1 M2 M3 M4 M5} {
  set covered 0
  foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 &&
        [$box xMax] >= [$tile_master getWidth] && [$box yMax] >= [$tile_master getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    error "the tile abstract does not block $layer over the whole tile"
  }
}

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# Across: tile, channel, spine, channel, tile. Up: the south margin, the tile
# rows with channels between them, and the north strip for the result chains
# and the keep-out.
set die_width   [snap [expr {2 * $tile_width + 2 * $channel + $spine_width}] $x_grid]
set tile_pitch  [snap_up [expr {$tile_height + $channel}] $y_grid]
set column_top  [expr {$south_margin + ($rows - 1) * $tile_pitch + $tile_height}]
set die_height  [snap_up [expr {$column_top + $north_strip}] $y_grid]

set spine_west  [expr {$tile_width + $channel}]
set spine_east  [expr {$die_width - $tile_width - $channel}]
set middle      [expr {$die_width / 2}]

puts [format "die %.3f x %.3f um, tile pitch %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $tile_pitch $spine_west $spine_east]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $tracks_tcl

# ------------------------------------------------------------------------------
# Tiles and template SRAMs
# ------------------------------------------------------------------------------

# Tiles 0 to 3 form the west column from north to south, 4 to 7 the east one.
# The east column is mirrored so that both spine edges face the spine. Each
# template SRAM stands beside its tile with its pin edge across the channel.
set template_rise [snap [expr {($tile_height - $template_height) / 2}] $y_grid]

dict for {index inst} [dict get $macros tile] {
  set east [expr {$index / $rows}]
  set row  [expr {$index % $rows}]
  set y    [expr {$south_margin + ($rows - 1 - $row) * $tile_pitch}]

  if {$east} {
    set tile_x     [expr {$die_width - $tile_width}]
    set template_x [expr {$spine_east - $template_width}]
    set orient     MY
  } else {
    set tile_x     0
    set template_x $spine_west
    set orient     R0
  }
  place_macro -macro_name [$inst getName] -location [list $tile_x $y] -orientation $orient

  set template [dict get $macros template $index]
  place_macro -macro_name [$template getName] \
    -location [list $template_x [expr {$y + $template_rise}]] -orientation $orient
}

# ------------------------------------------------------------------------------
# Strip buffers
# ------------------------------------------------------------------------------

# Both buffers stand at the south end of the spine with their pin edges
# facing the peak finder logic between them: buffer 0 on the west side, MY
# so that its pins face east, and buffer 1 on the east side, R0.
place_macro -macro_name [[dict get $macros strip 0] getName] \
  -location [list [expr {$middle - $strip_logic / 2 - $strip_width}] $south_margin] -orientation MY
place_macro -macro_name [[dict get $macros strip 1] getName] \
  -location [list [expr {$middle + $strip_logic / 2}] $south_margin] -orientation R0

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The northeast corner is left to the process and temperature monitor: no
# rows, no cells and no signal routing on M1 to M7.
set keepout [lmap value [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] \
                              $die_width $die_height] { expr {round($value * $dbu)} }]
lassign $keepout keepout_x1 keepout_y1

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} continue
  lassign [$row getOrigin] row_x row_y
  set site       [$row getSite]
  set site_width [$site getWidth]
  set sites      [expr {($keepout_x1 - $row_x) / $site_width}]
  set name       [$row getName]
  set orient     [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# West to east under the spine: APB, strip input with clk at the middle,
# then resets, test inputs and the spine's own scan chains.
set apb_ports [concat [port_bits pclk] [port_bits presetn] [port_bits psel] [port_bits penable] \
  [port_bits pwrite] [port_bits paddr*] [port_bits pwdata*] [port_bits prdata*] \
  [port_bits pready] [port_bits pslverr]]
place_pin_row $apb_ports south $pin_layer [expr {$spine_west + 0.5}] $apb_pitch

set strip_bits    [port_bits strip_data*]
set strip_west    [concat [port_bits strip_valid] [port_bits strip_last] [lrange $strip_bits 0 63]]
set strip_east    [concat [lrange $strip_bits 64 end] [port_bits strip_ready]]
set strip_start   [expr {$middle - [llength $strip_west] * $pin_pitch}]
set strip_end     [expr {$middle + [llength $strip_east] * $pin_pitch}]
place_pin_row $strip_west south $pin_layer $strip_start $pin_pitch
place_pin_row clk         south $pin_layer $middle $pin_pitch
place_pin_row $strip_east south $pin_layer [expr {$middle + $pin_pitch}] $pin_pitch

set test_ports [concat [port_bits rst_n] [port_bits test_mode] [port_bits scan_en] \
  [port_bits scan_in\[8\]] [port_bits scan_in\[9\]] [port_bits scan_in\[10\]] \
  [port_bits scan_in\[11\]] [port_bits scan_in\[12\]]]
place_pin_row $test_ports south $pin_layer [expr {$strip_end + 2.0}] $pin_pitch

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# The result port and the spine's scan outputs sit at the north end of the
# spine, around the collector.
set result_ports [concat [port_bits res_valid] [port_bits res_ready] [port_bits res_last] \
  [port_bits res_data*] [port_bits scan_out\[8\]] [port_bits scan_out\[9\]] \
  [port_bits scan_out\[10\]] [port_bits scan_out\[11\]] [port_bits scan_out\[12\]]]
place_pin_row $result_ports north $pin_layer \
  [expr {$middle - [llength $result_ports] * $pin_pitch / 2}] $pin_pitch

# ------------------------------------------------------------------------------
# Column scan chains
# ------------------------------------------------------------------------------

# Chains 0 to 3 run up the west column and 4 to 7 up the east one. Each port
# stands straight below the south tile's scan input, or above the north
# tile's scan output, on the same track.
for {set column 0} {$column < 2} {incr column} {
  set column_tiles [lmap {index inst} [dict get $macros tile] {
    if {$index / $rows != $column} continue
    list [lindex [$inst getLocation] 1] $inst
  }]
  set column_tiles [lsort -integer -index 0 $column_tiles]
  set south_tile   [lindex $column_tiles 0 1]
  set north_tile   [lindex $column_tiles end 1]

  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $column + $bit}]
    foreach {tile pin edge} [list $south_tile scan_in south $north_tile scan_out north] {
      set box [[$tile findITerm "$pin\[$bit\]"] getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin_row [list "$pin\[$chain\]"] $edge $pin_layer $x $pin_pitch
    }
  }
}

check_pins_placed

save_stage $build_dir/floorplan
