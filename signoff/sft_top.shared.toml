# ==============================================================================
# sft_top.shared.toml : block sign-off settings of every build
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros of the bench
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The RTL declares the scan ports with the outputs tied low. The layout swaps
# every flop for a scan flop and stitches the chains by location, so the
# netlists are compared with the shift enable held low.
[[inserted]]
hold   = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, and the chains link the tiles' scan inputs, which the RTL ties low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]",
          "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]",
          "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]",
          "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "bits 63 to 43 of both result word formats are defined as zero"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Levels between the clocks
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.req", "u_apb_regs.run", "u_fit_ctrl.ack", "u_fit_ctrl.clk_active", "u_fit_ctrl.clk_idle"]
reason = "request and run levels into clk, acknowledge and status levels into pclk, each through two stages"

# Reset status of each domain in the other
[[crossing]]
scheme = "reset"
from   = ["u_apb_regs.pclk_alive", "u_fit_ctrl.clk_alive"]
reason = "each domain's out-of-reset level is synchronized into the other domain, which only reads it as a status"

# Reset ports
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_reset_sync_pclk.stage1", "u_reset_sync_pclk.stage2"]
reason = "presetn is asserted asynchronously and released through two pclk stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_sync_clk.stage1", "u_reset_sync_clk.stage2"]
reason = "rst_n is asserted asynchronously and released through two clk stages"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["tile_rst_n", "spine_rst_n"]
reason = "the two reset stages are cleared from the synchronizer's output, which test_mode switches to the port in test; in func the port reaches them only through the synchronizer"

# Configuration copy
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.threshold", "u_apb_regs.amp_gain", "u_apb_regs.pos_gain"]
reason = "configuration is written only while the run bit is 0 and the fit domain is stopped and idle, and copied when the synchronized run bit starts a run"

# Request fields held by the four-phase handshake
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.tpl_word", "u_apb_regs.tpl_address", "u_apb_regs.tpl_all", "u_apb_regs.tpl_copy",
          "u_apb_regs.req_counter", "u_apb_regs.req_read", "u_apb_regs.req_write", "u_apb_regs.req_template"]
reason = "request fields are held from before the request rises until its acknowledge has fallen, and the clk side reads them only after the synchronized request"

# Answer fields held by the four-phase handshake
[[crossing]]
scheme = "qualified"
from   = ["u_fit_ctrl.ack_data", "u_fit_ctrl.ack_error"]
reason = "answer fields are held from before the acknowledge rises until the request has fallen, and the pclk side reads them only after the synchronized acknowledge"
