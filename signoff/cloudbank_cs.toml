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
lef = "build/cloudbank_cs/tile_views/cs_tile.lef"
gds = "build/cloudbank_cs/tile_views/cs_tile.gds"
lib = { slow = "build/cloudbank_cs/tile_views/cs_tile_SS.lib", typical = "build/cloudbank_cs/tile_views/cs_tile_TT.lib", fast = "build/cloudbank_cs/tile_views/cs_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and its chains stitched after placement; the tiles' chains pass through"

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
