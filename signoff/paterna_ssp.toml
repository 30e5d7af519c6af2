# paterna_ssp sign-off configuration

include = "signoff/paterna_ssp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/paterna_ssp.v"
def = "build/flow/8_eco.def"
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

# pulse catchers
# A lock drop, backend idle or the chip reset sets its core catch flop at
# once, and the flop is cleared on the next core edge and read through two
# more flops. The catch flop therefore reads its own output as well, which no
# plain synchronizer does, so the scheme is taken on its reason.
[[crossing]]
scheme = "other"
from = ["rst_n", "phy_a_lock", "phy_b_lock", "be_idle"]
to = ["u_resets.lock_a_caught", "u_resets.lock_b_caught", "u_resets.idle_caught"]
modes = ["func"]
reason = "pulse catchers: asynchronous set, clear on the core edge, then two flops"

# held transfer flag
# hresetn clears the register file's flag of a first-cycle transfer at once,
# so that HREADYOUT rises in reset. The flag is released with hresetn, which
# rises at least 3 ns ahead of the hclk edge that loads it, so no synchronizer
# sits in between.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_registers.held_valid"]
modes = ["func"]
reason = "asynchronous clear of the held transfer flag; hresetn rises 3 ns ahead of the edge that loads it, within the path bound of the functional constraints"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "phy_a_lock", "phy_b_lock"]
modes = ["func"]
reason = "chip and fabric resets, and the lock inputs that assert their lane's reset, each released through its domain's reset synchronizer"

# Gray pointers, the accepted-record count and handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_backend_port.count_gray", "u_backend_port.u_request_fifo.rd_gray", "u_backend_port.u_request_fifo.wr_gray",
  "u_backend_port.u_response_fifo.rd_gray", "u_backend_port.u_response_fifo.wr_gray",
  "u_link_a.u_elastic_buffer.read_gray", "u_link_a.u_elastic_buffer.write_gray",
  "u_link_b.u_elastic_buffer.read_gray", "u_link_b.u_elastic_buffer.write_gray",
  "u_registers.cfg_req", "u_registers.fetch_req", "u_registers.irq_ack",
  "u_registers.u_core.cfg_ack", "u_registers.u_core.fetch_ack", "u_registers.u_core.irq_req", "u_registers.u_core.core_active"]
modes = ["func"]
reason = "each bit comes straight from a register of its own domain into a two-stage ssp_sync"

# stored words read after a synchronized pointer or handshake
[[crossing]]
scheme = "qualified"
from = ["u_link_a.u_elastic_buffer.g_entry[*].entry_dword", "u_link_b.u_elastic_buffer.g_entry[*].entry_dword",
  "u_backend_port.u_request_fifo.g_entry[*].word", "u_backend_port.u_response_fifo.g_entry[*].word",
  "u_registers.fetch_index", "u_registers.reseq_limit", "u_registers.port_a_addr", "u_registers.port_b_addr",
  "u_registers.max_burst", "u_registers.lane_enable", "u_registers.done_timeout", "u_registers.ack_timeout",
  "u_registers.u_core.fetch_data"]
modes = ["func"]
reason = "FIFO and elastic buffer entries are read behind the synchronized write pointer; register copies and fetched counters are held from request to acknowledge"

# test mode
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "phy_a_lock", "phy_b_lock", "be_idle"]
modes = ["shift"]
reason = "test mode takes every reset pin straight from rst_n, and the tester holds the lock and idle inputs"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY neither, so only htrans[1] decides"
