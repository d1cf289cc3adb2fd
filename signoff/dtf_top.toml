# STRUMA-DTF top with its eight tiles
include = "signoff/dtf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dtf_top/1_synth.v"
odb = "build/dtf_top/6_final.odb"
gds = "build/dtf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtf_top_shift.sdc"]

# Functional ports in shift mode, at their function-mode budgets
[[timing.port]]
name = ["trk_valid", "trk_last", "trk_data", "res_ready"]
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["trk_ready", "res_valid", "res_last", "res_data"]
modes = ["shift"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan chains and resets in shift mode, driven and strobed by the tester
[[timing.port]]
name = ["scan_in", "rst_trig_n", "rst_cfg_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports in function mode, where scan_en holds every scan mux on its
# functional leg; the SDC gives them half-cycle delays and cuts their paths
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Hardened tile, placed eight times
[[macro]]
name = "dtf_tile"
lef = "build/dtf_tile/dtf_tile.lef"
gds = "build/dtf_tile/6_final.gds"
lib = { slow = "build/dtf_tile/dtf_tile_SS.lib", typical = "build/dtf_tile/dtf_tile_TT.lib", fast = "build/dtf_tile/dtf_tile_FF.lib" }

# Track and result memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched into 18 chains after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_trig_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside pins, each taken by the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_trig_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives each reset as data of its own clock"

# Configuration handshake between clk_cfg and clk_trig
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request"]
reason = "request of the configuration handshake, a clk_cfg register taken by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.ack", "u_cfg_sync.reload"]
reason = "acknowledge and reload request, clk_trig registers taken back by two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot"]
reason = "the snapshot is held while the request is raised, and the shadow's load and clock gate follow from the synchronized request"
