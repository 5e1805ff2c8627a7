# ==============================================================================
# sft_top_1250.limits.toml : block limits for the 1.25 GHz grade
# ==============================================================================

kind = "block"
kit  = "asap7"

# Spine logic, planned at 16,000 cells; the ceiling is twice that
cells = 32000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Fit clock, 1.25 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The chip keeps its own delays at the ports, so the budgets in ns are those
# of the 1.125 GHz block

# Strip input stream
[[timing.port]]
name      = ["strip_valid", "strip_data", "strip_last", "strip_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Result link
[[timing.port]]
name      = ["res_valid", "res_data", "res_last", "res_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# APB3
[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports while the block runs
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Every port during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The top's share of the 3% static drop; each tile has the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One fit every two cycles at four lanes, from the sustained workload
[[goal]]
figure = "bench_fits_per_kcycle"
min    = 500.0

# Frozen outline, 316.224 x 306.72 um: two tile columns of four, the
# channels, the spine and the north strip with the keep-out
[[goal]]
figure = "die_area_um2"
max    = 96993.0
