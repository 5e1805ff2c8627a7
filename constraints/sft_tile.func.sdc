# ==============================================================================
# sft_tile.func.sdc : fit tile constraints in functional mode
# ==============================================================================

# The fit clock's period is the speed grade's
source constraints/grade.tcl
set period $grade_period

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops load functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Spine, chain and scan ports
# ------------------------------------------------------------------------------

# The spine side takes 70% of the period, so every path between a port and
# a register inside the tile has the remaining 30% (267 ps at 1.125 GHz,
# 240 ps at 1.25 GHz).
set port_share 0.7

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max [expr {$port_share * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
