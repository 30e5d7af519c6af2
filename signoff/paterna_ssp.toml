# paterna_ssp sign-off configuration

include = "signoff/paterna_ssp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/paterna_ssp.v"
def = "build/flow/7_route.def"
gds = "build/flow/paterna_ssp.gds"

[[mode]]
name = "func"
sdc = ["constraints/paterna_ssp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paterna_ssp.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# backend idle comes from a backend register and carries the backend budget
[[timing.port]]
name = ["be_idle"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

# scan ports in functional mode, on the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and static inputs
[[timing.port]]
name = ["rx_a_clk", "rx_b_clk", "core_clk", "tgt_clk", "hclk", "rst_n", "hresetn", "phy_a_lock", "phy_b_lock", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# rst_n in scan shift: the tester changes it only between bursts, 1 ns after the test clock edge
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_4"

# every port in scan shift: a quarter of the test period on the tester's side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan is added to the placed netlist and is compared with scan off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches twelve chains after the first placement"

# resets and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "chip and fabric resets, each released through its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["phy_a_lock", "phy_b_lock", "be_idle"]
modes = ["func"]
reason = "lock and idle are caught by an asynchronous set and pass two flops into core"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "phy_a_lock", "phy_b_lock", "be_idle"]
modes = ["shift"]
reason = "test mode takes every reset pin straight from rst_n, and the tester holds the lock and idle inputs"
