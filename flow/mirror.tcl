# Mirroring, checks and reports of the placed design

source flow/common.tcl

# Mirror cells in a session of its own
# optimize_mirroring chose differently for a few cells when it ran in the placement
# session, from one run to the next at equal inputs (run r19), but always the same from a
# freshly read database, so it starts from the written detailed placement.
open_stage $build/3_3_detail.odb
set block [ord::get_db_block]
set_case_analysis 0 [get_ports scan_en]
puts "place: mirroring"
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the repair buffers
global_connect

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
