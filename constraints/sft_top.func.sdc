# ==============================================================================
# sft_top.func.sdc : block constraints in functional mode
# ==============================================================================

# The fit clock's period is the speed grade's
source constraints/grade.tcl
set clk_period  $grade_period
set pclk_period 10000

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Clock pclk
# ------------------------------------------------------------------------------

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the
# cells that are timed at their own corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops load functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers run through their two stages
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Strip input
# ------------------------------------------------------------------------------

set strip_inputs [get_ports {strip_valid strip_last strip_data[*]}]

set_input_delay  {*}$clk_outside -max 400 $strip_inputs
set_input_delay  {*}$clk_outside -min 0   $strip_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports strip_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports strip_ready]

# ------------------------------------------------------------------------------
# Result link
# ------------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_last res_data[*]}]

set_input_delay  {*}$clk_outside -max 360 [get_ports res_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports res_ready]
set_output_delay {*}$clk_outside -max 360 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

# ------------------------------------------------------------------------------
# APB
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------------------

# Chain 12 shifts on pclk, the others on clk. The static test inputs get the
# scan budget too, so that a flow which frees them still times their nets.
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                 scan_en test_mode}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set_input_delay  {*}$clk_outside  -max [expr {0.2 * $clk_period}]  $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0                           $clk_scan_inputs
set_output_delay {*}$clk_outside  -max [expr {0.2 * $clk_period}]  $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0                           $clk_scan_outputs
set_input_delay  {*}$pclk_outside -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[12]}]
set_input_delay  {*}$pclk_outside -min 0                           [get_ports {scan_in[12]}]
set_output_delay {*}$pclk_outside -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[12]}]
set_output_delay {*}$pclk_outside -min 0                           [get_ports {scan_out[12]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer of its own clock (Interface Specification, section 4.1). The
# delay only places the port in its domain for the checks below.
set_input_delay {*}$clk_outside  0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# The reset is asynchronous and its synchronizer absorbs the release, so the
# port is bounded to one clk period, whatever the tree.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The reset is asynchronous like rst_n, so the port is bounded to one pclk
# period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]

# Each synchronizer releases its reset on its own clock, so neither reset
# port has a hold or removal check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Requests cross through two-stage
# synchronizers and their data is held until acknowledged, so each path into
# clk is bounded to one clk period instead of being timed edge to edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledges cross into pclk through two-stage synchronizers and the read
# data is held until the request drops, so each path into pclk is bounded to
# one pclk period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The clk side samples crossing data only once it has settled, so no path
# into clk from pclk has a hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The pclk side samples crossing data only once it has settled, so no path
# into pclk from clk has a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
