include = "signoff/rss.limits.toml"
design = "design.json"
# core_clk and cfg_clk come from one PLL, 2:1 and edge-aligned, and are timed
# together in both directions
related_clocks = [["cfg_clk", "core_clk"]]

patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Hand-off views in views/ (make views_commit), against those just built
[[rebuilt]]
committed = "views/rss.lef"
built = "build/views/rss.lef"

[[rebuilt]]
committed = "views/rss_*.lib"
built = "build/views/rss_*.lib"

[[rebuilt]]
committed = "views/rss_pins.txt"
built = "build/views/rss_pins.txt"

# Modes
[[mode]]
name = "func"
sdc = ["flow/rss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rss_shift.sdc"]

# Macros, with simulation models written from their LEF pins
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; functional mode holds scan_mode and scan_enable at 0"

[power]
workload = "test=workload"

# Ports that the specification's interface budgets do not name
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift: every port is timed on scan_clk with 2 ns outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_master.u_core_phase.phase", "u_axi_master.u_fetch_fifo.read_gray", "u_axi_master.u_fetch_fifo.write_gray", "u_axi_master.u_noc_phase.phase", "u_axi_master.u_read_data_fifo.g_read_register.taken_gray", "u_axi_master.u_read_data_fifo.write_gray", "u_axi_master.u_read_req_fifo.read_gray", "u_axi_master.u_read_req_fifo.write_gray", "u_axi_master.u_write_data_fifo.read_gray", "u_axi_master.u_write_data_fifo.write_gray", "u_axi_master.u_write_req_fifo.read_gray", "u_axi_master.u_write_req_fifo.write_gray", "u_axi_master.u_write_rsp_fifo.g_read_register.taken_gray", "u_axi_master.u_write_rsp_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and the crossing phase bits between core_clk and noc_clk, each taken through a two-stage synchroniser in the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_out_n", "u_core_reset_sync.reset_sync_stage1"]
reason = "asynchronous reset input, asserted at once and released through its domain's two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.reset_out_n", "u_cfg_reset_sync.reset_sync_stage1"]
reason = "asynchronous reset input, asserted at once and released through its domain's two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
to = ["u_noc_reset_sync.reset_out_n", "u_noc_reset_sync.reset_sync_stage1"]
reason = "asynchronous reset input, asserted at once and released through its domain's two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_noc_reset_sync.reset_clocked_n"]
reason = "the noc_clk domain's clocked reset, taken into core_clk through a synchroniser of its own"

[[crossing]]
scheme = "qualified"
from = ["u_axi_master.u_write_rsp_fifo.storage"]
to = ["u_axi_master.u_write_rsp_fifo.read_data"]
reason = "FIFO words between core_clk and noc_clk, read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_master.u_write_data_fifo.storage"]
to = ["u_axi_master.u_w_slice.output_data", "u_axi_master.u_w_slice.skid_data"]
reason = "FIFO words between core_clk and noc_clk, read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_master.u_read_data_fifo.storage"]
to = ["u_axi_master.u_read_data_fifo.read_data"]
reason = "FIFO words between core_clk and noc_clk, read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_master.u_fetch_fifo.storage", "u_axi_master.u_read_req_fifo.storage"]
to = ["u_axi_master.u_ar_slice.output_data", "u_axi_master.u_ar_slice.skid_data"]
reason = "FIFO words between core_clk and noc_clk, read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_master.u_write_req_fifo.storage"]
to = ["u_axi_master.burst_length", "u_axi_master.u_aw_slice.output_data", "u_axi_master.u_aw_slice.skid_data"]
reason = "FIFO words between core_clk and noc_clk, read only behind the synchronised write pointer"

# Ports that the interface specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arcache", "m_axi_arlock", "m_axi_arprot", "m_axi_arqos", "m_axi_arsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awlock", "m_axi_awprot", "m_axi_awqos", "m_axi_awsize", "m_axi_awid"]
reason = "fixed fields of the AXI4 master: every transfer is 32 bytes INCR with the port table's cache, lock, protection and QoS values, and spill writes use one ID"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "writes use one ID, so the B channel's ID carries nothing; bit 1 of a response alone tells SLVERR and DECERR from OKAY and EXOKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot"]
reason = "register address bits [1:0] and the protection fields are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[10]", "s_axil_wdata[11]"]
reason = "no writable register field holds bits 11:10"
