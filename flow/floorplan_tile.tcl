# Tile floorplan

source flow/common.tcl
source flow/scan.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Measure the cell area against the fixed outline
# Each flip-flop counts at the size of its scan twin, which replaces it below.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] match drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# The outline is fixed: 2,403 sites by 360 rows of core inside a 1.08 um margin,
# 131.922 x 99.360 um (13,108 um2), the 58% outline of the release 1.1 tile
# (specification, Sizes and outlines). The cell area is reported against it and the
# stage stops if it no longer fits.
set floorplan_core_sites 2403
set floorplan_core_rows 360
set core_width [expr {$floorplan_core_sites * $site_width}]
set core_height [expr {$floorplan_core_rows * $row_height}]
if {$cell_area / ($core_width * $core_height) > 0.65} {
  error [format "floorplan: cell area %.1f um2 fills %.1f%% of the fixed core" \
    $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan_margin $floorplan_margin \
    [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$floorplan_top_layer -clock M4-$floorplan_top_layer

set report [open $reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization %.3f" [expr {$cell_area / ($core_width * $core_height)}]]
close $report

# Tie clock gate test enables
tie_clock_gate_test_enables

# Swap the flip-flops for their scan twins
scan_swap

# Place the pins on the south edge
# The order follows the spine: distribution bus, clock at the middle, collection, then scan.
set pin_order {}
foreach pattern {rst_n dist_valid dist_kind* dist_sel dist_index* dist_data* clk_trig \
    coll_pop coll_done coll_valid coll_data* scan_en scan_in* scan_out*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  lappend pin_order {*}[lsort -dictionary $names]
}
if {[llength $pin_order] != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports but [llength $pin_order] in the pin order"
}

set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {$track_pitch * floor($floorplan_pin_span * $core_width / [llength $pin_order] / $track_pitch)}]
set pin_pitch [expr {min($pin_pitch, $floorplan_pin_pitch_max)}]
set first_x [expr {$die_width / 2 - $pin_pitch * ([llength $pin_order] - 1) / 2}]
set first_x [expr {$track_offset + $track_pitch * round(($first_x - $track_offset) / $track_pitch)}]
puts [format "floorplan: %d pins on %s, pitch %.3f um, from x = %.3f um" \
  [llength $pin_order] $floorplan_pin_layer $pin_pitch $first_x]
set x $first_x
foreach name $pin_order {
  place_pin -pin_name $name -layer $floorplan_pin_layer -location [list $x [expr {[lindex $floorplan_pin_size 1] / 2}]] \
    -pin_size $floorplan_pin_size -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# Fix the root clock gate beside the clock pin
set clock_pin [lindex [[$block findBTerm clk_trig] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set root_gates {}
foreach iterm [[[$block findBTerm clk_trig] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $floorplan_root_gate [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 1} {
  error "floorplan: [llength $root_gates] root clock gates match $floorplan_root_gate"
}
set root_gate [lindex $root_gates 0]
set root_x [expr {$clock_x - [[$root_gate getMaster] getWidth] / 2}]
set site_dbu [$site getWidth]
set core_x0 [[$block getCoreArea] xMin]
set root_x [expr {$core_x0 + (($root_x - $core_x0) / $site_dbu) * $site_dbu}]
$root_gate setLocation $root_x [[$block getCoreArea] yMin]
$root_gate setPlacementStatus FIRM
puts "floorplan: root clock gate [$root_gate getName] at x = [ord::dbu_to_microns $root_x] um"

# Insert well taps and row end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

report_stage_timing 2_floorplan
write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
