# STRUMA-DTF refit tile
include = "signoff/dtf_tile.limits.toml"
design = "designs/dtf_tile.json"
patience = 2

# Release 1.1 outline (specification, Sizes and outlines): 131.922 x 99.360 um, the core at
# 58% of the 1.1 tile's scan-swapped cells. The locked 14,500 um2 stays the ceiling.
[[goal]]
figure = "die_area_um2"
max = 13108

[files]
synth = "build/dtf_tile/1_synth.v"
odb = "build/dtf_tile/6_final.odb"
gds = "build/dtf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtf_tile_shift.sdc"]

# Spine ports, from and to the spine stage of the tile's column
[[timing.port]]
name = ["rst_n", "dist_valid", "dist_kind", "dist_sel", "dist_index", "dist_data", "coll_pop"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["coll_done", "coll_valid", "coll_data"]
output_ns = [0.0, 0.500]

# Scan chains, 1 ns each way inside the top's 4 ns
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Synthesis turns the ring's pass-count array (17 entries of 2 bits) into one 34-bit
# register, pass[0][0] to pass[0][33], whose bits the RTL comparison does not pair with
# the RTL's pass[stage][bit]. What they feed rests on the comparison's random runs.
[[retimed]]
registers = ["g_engine[0].u_engine.u_ring.pass*"]
reason = "synthesis flattens the ring's pass-count array into one 34-bit register, so its bits lose the RTL's names"

# The tile is tested where it stands, inside the top's testbench, which holds the SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched into two chains after placement"

# Floorplan check against a tile pin moved to the north edge
# It reads the tile after its power grid, before placement stitches the chains, like the
# landing checks do.
[[fault]]
name = "moved_tile_pin"
build = "PLACED_ODB=build/dtf_tile/2_pdn.odb FAULT_ODB=build/dtf_tile/2_pdn.odb openroad -no_init -exit tests/faults/floorplan_moved_pin.tcl"
command = "LEVEL=dtf_tile PLACED_ODB=build/dtf_tile/2_pdn.odb CHAINS_STITCHED=0 openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl"
says = "FAIL pins"
needs = ["build/dtf_tile/2_pdn.odb", "build/dtf_tile/2_floorplan.odb"]
