# Global placement without timing weights

source flow/common.tcl

open_stage $build/2_pdn.odb
set block [ord::get_db_block]

# Spread the cells by wire length alone
puts "gplace: global placement at density $place_density"
global_placement -density $place_density
estimate_parasitics -placement
report_stage_timing 3_1_gplace

write_db $build/3_1_gplace.odb
puts "gplace: wrote $build/3_1_gplace.odb"
