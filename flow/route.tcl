# Detailed routing

source flow/common.tcl

open_stage $build/5_1_grt.odb 1
set block [ord::get_db_block]

# Route in detail on the stage's routing layers
puts "route: detailed route"
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

write_db $build/5_route.odb
puts "route: wrote $build/5_route.odb"
