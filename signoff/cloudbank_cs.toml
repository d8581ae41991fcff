include = "signoff/cloudbank_cs.limits.toml"
design = "designs/cloudbank_cs.json"

[files]
synth = "build/cloudbank_cs/results/asap7/cloudbank_cs/base/1_2_yosys.v"
odb = "build/cloudbank_cs/results/asap7/cloudbank_cs/base/6_final.odb"
gds = "build/cloudbank_cs/results/asap7/cloudbank_cs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cloudbank_cs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cloudbank_cs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "cs_tile"
lef = "build/views/cs_tile/cs_tile.lef"
gds = "build/views/cs_tile/cs_tile.gds"
lib = { slow = "build/views/cs_tile/cs_tile_SS.lib", typical = "build/views/cs_tile/cs_tile_TT.lib", fast = "build/views/cs_tile/cs_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and its chains stitched after placement; the tiles' chains pass through"

# No register field reaches above bit 20 (the grid words are 21 bits wide,
# and unused bits ignore writes), and the AHB-Lite slave tells a transfer
# from IDLE and BUSY by HTRANS[1] alone.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data above bit 20 and HTRANS[0] carry nothing that the register map stores; see the interface's register map"

# CLOCK-DOMAIN CROSSINGS
# The bridge between hclk and clk: one request and acknowledge handshake
# through two-flop synchronizers (cs_sync), with the address, write flag and
# data held stable until the handshake completes.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_bridge.ack_q"]
reason = "request and acknowledge of the bridge's handshake, each through a two-flop cs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_write", "u_ahb.host_wdata", "u_ahb.host_addr"]
to = ["u_bridge.access_write", "u_bridge.access_wdata", "u_bridge.access_addr"]
reason = "held by the AHB-Lite slave from the request until the acknowledge returns; the clk end takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata", "u_regs.access_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "held by the register block until the request falls; the hclk end takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.meta_q", "u_core_status_sync.u_sync.meta_q"]
reason = "the core reset is asynchronous at the pin and synchronized into the clk domain, and its status into the hclk domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset_sync.u_sync.meta_q"]
reason = "the bus reset is asynchronous at the pin and synchronized into the hclk domain"

# From its assertion, ahead of the synchronized reset, the pin also clears the
# AHB-Lite slave's states and stops its loads from the bus and the bridge's
# request (see the func SDC's bound on these paths).
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.ready_q", "u_ahb.ahb_hresp", "u_ahb.wait_q", "u_ahb.first_q", "u_ahb.host_addr", "u_ahb.host_write", "u_ahb.host_wdata", "u_bridge.req_q"]
reason = "a master in reset need not drive a write's data, so no register takes the bus from the assertion; the request rises only at the edge after the data are taken with the pin high, which a reset of four hclk periods or more allows only where every data register took the bus"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Scan ports: a tenth of a nanosecond outside in functional mode, where the
# chains' last flops still drive scan_out, and a quarter of the shift period in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In scan shift the functional ports keep their functional budgets, against the 10 ns shift clock.
[[timing.port]]
name = "s_axis*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis*_tready"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis*"
modes = ["shift"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
