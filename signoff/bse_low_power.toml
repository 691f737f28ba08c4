include = "signoff/bse.limits.toml"
# release 1.6: release 1.2's RTL and testbench with every patch of eco/, copied and patched by make, with clk_core at 709 ps
design = "build/low_power/design.json"

# a new implementation from synthesis, in the outline, pins and grid of release 1.2
[files]
synth = "build/low_power/synth/bse.v"
def = "build/low_power/final/bse.def"
gds = "build/low_power/final/bse.gds"

# hand-off views of release 1.6, committed and rebuilt by make from its layout
[[rebuilt]]
committed = "views/1.6/bse.lef"
built = "build/views_1.6/bse.lef"

[[rebuilt]]
committed = "views/1.6/bse_SS.lib"
built = "build/views_1.6/bse_SS.lib"

[[rebuilt]]
committed = "views/1.6/bse_FF.lib"
built = "build/views_1.6/bse_FF.lib"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/bse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bse_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the test enables of the inferred clock gates are connected after placement, and the scan ports stand in the RTL with inputs unread and outputs tied low"

# scan chain ports, in both modes
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# every port during shift, with both clocks at 10 ns
[[timing.port]]
name = ["est_*", "res_*", "apb_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# resets: each enters a two-flop synchroniser of its own clock and is applied synchronously
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, synchronised by two flops in clk_core and applied one register stage later"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, synchronised by two flops in pclk"

# request and acknowledge of the configuration transfer, the error vector and the counter mirror
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request*", "u_registers.error_acknowledge*", "u_registers.count_acknowledge*"]
reason = "four-phase handshakes from pclk, each into a two-flop synchroniser in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_acknowledge*", "u_registers.error_request*", "u_registers.count_request*"]
reason = "four-phase handshakes from clk_core, each into a two-flop synchroniser in pclk"

# status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cfg_staged_valid*", "u_store.core_busy*"]
reason = "CONFIG_STAGED and CORE_BUSY, levels into two-flop synchronisers in pclk"

# each reset ends the other domain's side of the handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_hold*"]
reason = "clk_core in reset or in the wait after it, a level into a two-flop synchroniser in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.hold_q*"]
reason = "the synchronised APB reset, a level into a two-flop synchroniser in clk_core"

# held data, taken under the synchronised request
[[crossing]]
scheme = "qualified"
from = ["u_registers.committed_config*"]
reason = "the committed set holds while the request is high; clk_core loads it under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.error_vector*"]
reason = "the error vector holds while the request is high; pclk takes it under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.count_snapshot*"]
reason = "the counter snapshot holds while the request is high; pclk takes it under the synchronised request"

# feed points on M9, a 50 um pitch for each rail (written by flow/power_sources.py from the floorplan)
[power]
sources.VDD = [["M9", 12.160, 22.160], ["M9", 12.160, 72.160], ["M9", 12.160, 122.160], ["M9", 62.160, 22.160], ["M9", 62.160, 72.160], ["M9", 62.160, 122.160], ["M9", 112.160, 22.160], ["M9", 112.160, 72.160], ["M9", 112.160, 122.160], ["M9", 162.160, 22.160], ["M9", 162.160, 72.160], ["M9", 162.160, 122.160], ["M9", 212.160, 22.160], ["M9", 212.160, 72.160], ["M9", 212.160, 122.160]]
sources.VSS = [["M9", 39.660, 44.660], ["M9", 39.660, 94.660], ["M9", 39.660, 144.660], ["M9", 89.660, 44.660], ["M9", 89.660, 94.660], ["M9", 89.660, 144.660], ["M9", 139.660, 44.660], ["M9", 139.660, 94.660], ["M9", 139.660, 144.660], ["M9", 189.660, 44.660], ["M9", 189.660, 94.660], ["M9", 189.660, 144.660], ["M9", 239.660, 44.660], ["M9", 239.660, 94.660], ["M9", 239.660, 144.660]]

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above 23, so the top byte of the write data is reserved and ignored"
