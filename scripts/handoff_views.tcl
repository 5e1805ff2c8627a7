# ==============================================================================
# handoff_views.tcl : hand-off netlist of a level linked for timing
# ==============================================================================

# Cells, SRAMs and macros at one corner, then the netlist
proc read_handoff_level {design corner netlist macro_libs macro_lefs} {
  global tech_lef cell_lefs sram_lefs
  foreach file [concat [liberty_files $corner] [sram_liberty_files] $macro_libs] {
    read_liberty $file
  }
  foreach file [concat [list $tech_lef] $cell_lefs $sram_lefs $macro_lefs] {
    read_lef $file
  }
  read_verilog $netlist
  link_design $design
}
