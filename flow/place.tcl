# Placement

source flow/common.tcl
source flow/scan.tcl

open_stage $build/2_pdn.odb
set block [ord::get_db_block]

# Spread the cells with timing weights
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage_timing 3_1_global_place

# Stitch the scan chains by location
scan_stitch $scan_chains
estimate_parasitics -placement

# Repair slew, capacitance and fanout
puts "place: electrical repair"
repair_design
estimate_parasitics -placement

# Repair setup, letting the resizer swap to faster flavours
puts "place: setup repair"
repair_timing -setup -setup_margin $place_setup_margin
estimate_parasitics -placement
report_stage_timing 3_2_repair

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
report_stage_timing 3_place
report_design_area
set report [open $reports/place.txt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report [format "utilization %.3f" [rsz::utilization]]
close $report
report_cell_usage -file $reports/place_cells.txt

write_db $build/3_place.odb
puts "place: wrote $build/3_place.odb"

# Estimate routing overflow
if {$place_route_estimate} {
  puts "place: global route estimate"
  global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
}

# Picture the placed layout
# Render off screen, since the flow runs without a display, and do it last, because the
# viewer takes over the log once it starts.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png
