# ==============================================================================
# synth.tcl : gatesyn synthesis of one level
# ==============================================================================

source flow/common/platform.tcl

set top     $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the time unit (ps). The SRAMs and hard macros such as
# the tile (MACRO_LIBS) come last.
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
foreach file [concat [liberty_files ss] [sram_liberty_files] $macro_libs] {
  read_liberty $file
}
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$sram_lefs

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers pair one to one with the RTL, in the polarity written, so that the
# sign-off register checks and the scan swap see every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach define $::env(RTL_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results           > $out_dir/results.rpt
report_cell_usage        > $out_dir/cells.rpt
report_checks            > $out_dir/timing.rpt
report_estimate          > $out_dir/estimate.rpt
write_register_record      $out_dir/registers.txt
write_netlist              $out_dir/synth.v
