# Top floorplan

source flow/common.tcl
source flow/scan.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Find the macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dtf_tile" && [regexp {u_tile(\d)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  } elseif {$master in $macros && [regexp {(u_sram_\w+)/} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 3} {
  error "floorplan: found [dict size $tiles] tiles and [dict size $srams] SRAMs, not 8 and 3"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [[[dict get $srams u_sram_pos] getMaster] getWidth]]
set sram_heights [lmap name {u_sram_pos u_sram_res u_sram_neg} {
  microns [[[dict get $srams $name] getMaster] getHeight]
}]

# Measure the top's own cells
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Lay out the die from west to east and from south to north
# The outline is fixed: 11,119 sites by 811 rows of core inside the margin, 604.746 x
# 223.290 um (135,034 um2), from the release 1.1 tile (specification, Sizes and
# outlines). The spine takes the rows that the two tile rows leave, and the stage stops
# if the columns or the top's own cells no longer fit.
set floorplan_core_sites 11119
set floorplan_core_rows 811
set halo $floorplan_halo
set margin $floorplan_margin
set core_width [expr {$floorplan_core_sites * $site_width}]
set core_height [expr {$floorplan_core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set rows_length [expr {4 * $tile_width + 3 * $floorplan_channel + 2 * $halo}]
set fixed_height [expr {2 * $tile_height + 4 * $halo}]
set spine [expr {$core_height - $fixed_height}]
set sram_x [expr {$margin + $halo}]
set tile_x [expr {$sram_x + $sram_width + $halo + $floorplan_west_logic + $halo}]
set columns_width [expr {$tile_x - $margin + $rows_length - $halo + $floorplan_east_logic}]
set sram_column [expr {[tcl::mathop::+ {*}$sram_heights] + 2 * $floorplan_sram_gap + 2 * $halo}]
if {$columns_width > $core_width + 1e-6 || $spine < $floorplan_spine_min || $sram_column > $core_height} {
  error [format "floorplan: columns need %.3f um of %.3f, spine %.2f um, SRAM column %.2f um" \
    $columns_width $core_width $spine $sram_column]
}
set ends_width [expr {$core_width - $rows_length + 2 * $halo}]
set free_area [expr {$spine * $rows_length + $ends_width * $core_height}]
if {$cell_area / $free_area > 0.65} {
  error [format "floorplan: top cells %.1f um2 fill %.1f%% of the rows outside the macros" \
    $cell_area [expr {100.0 * $cell_area / $free_area}]]
}
set south_y [expr {$margin + $halo}]
set north_y [expr {$margin + $core_height - $halo - $tile_height}]
set spine_y [expr {$margin + $core_height / 2}]
puts [format "floorplan: top cells %.1f um2, spine %.2f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $spine $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$floorplan_top_layer -clock M4-$floorplan_top_layer

# Place the tiles either side of the spine
# The south row is mirrored about the x axis, so every tile's pins face the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$tile_x + $column * ($tile_width + $floorplan_channel)}]
  place_macro -macro_name [[dict get $tiles $column] getName] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [[dict get $tiles [expr {$column + 4}]] getName] -location [list $x $south_y] -orientation MX
}

# Stack the SRAMs at the spine's west end
# Mirrored about the y axis, their pins face east into the logic.
set sram_res_height [lindex $sram_heights 1]
set res_y [expr {$spine_y - $sram_res_height / 2}]
set pos_y [expr {$res_y + $sram_res_height + $floorplan_sram_gap}]
set neg_y [expr {$res_y - $floorplan_sram_gap - [lindex $sram_heights 2]}]
foreach {name y} [list u_sram_pos $pos_y u_sram_res $res_y u_sram_neg $neg_y] {
  set y [expr {floor($y / $row_height) * $row_height}]
  place_macro -macro_name [[dict get $srams $name] getName] -location [list $sram_x $y] -orientation MY
}

# Keep cells away from every macro
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

set report [open $reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "spine_um %.3f" $spine]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

# Tie clock gate test enables
tie_clock_gate_test_enables

# Swap the flip-flops for their scan twins
scan_swap

# Fence the output FIFO into the east strip
# Left free, the placer pulled the output FIFO 200 to 400 um west toward the result
# SRAM, and res_ready then crossed half the die to the FIFO's shift logic. Only the
# FIFO and its pop count are fenced: with the whole result reader in the strip, its
# read request and grant to the SRAM crossed the die and back in one cycle (-173 ps
# after the tree, run r11). The fence follows the scan swap, which replaces the
# flip-flops.
set tiles_east 0
foreach inst [dict values $tiles] {
  set tiles_east [expr {max($tiles_east, [[$inst getBBox] xMax])}]
}
# The spine's own height is left out of the fence, because the last spine stage fills
# the spine channel up to the strip and spills into it.
set spine_low 0
set spine_high [[$block getCoreArea] yMax]
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax] + $halo_dbu)}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] - $halo_dbu)}]
  }
}
# A column along the tiles is left free as well, where the legalizer can put cells
# that the placer left in the tiles' halos at the east end.
set core [$block getCoreArea]
set fence_x [expr {$tiles_east + $halo_dbu + [ord::microns_to_dbu $floorplan_east_spill]}]
set east_region [odb::dbRegion_create $block result_east]
odb::dbBox_create $east_region $fence_x [$core yMin] [$core xMax] $spine_low
odb::dbBox_create $east_region $fence_x $spine_high [$core xMax] [$core yMax]
set east_group [odb::dbGroup_create $east_region result_east]
set fenced 0
foreach inst [$block getInsts] {
  foreach pattern $floorplan_east_fence {
    if {[string match $pattern [$inst getName]]} {
      $east_group addInst $inst
      incr fenced
      break
    }
  }
}
puts "floorplan: $fenced cells fenced into the east strip"

# Place the pins
# Return the ports matching some patterns, in pattern order and then by bit
proc ports_in_order {patterns} {
  set order {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend order {*}[lsort -dictionary $names]
  }
  return $order
}

# Place ports in a row along one edge, snapped to the layer's tracks
proc place_row {names layer size edge start} {
  global floorplan_pin_pitch die_width die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set step [expr {$pitch * round($floorplan_pin_pitch / $pitch)}]
  set position $start
  foreach name $names {
    set position [expr {$pitch * round($position / $pitch)}]
    switch $edge {
      south {set location [list $position [expr {[lindex $size 1] / 2}]]}
      west {set location [list [expr {[lindex $size 0] / 2}] $position]}
      east {set location [list [expr {$die_width - [lindex $size 0] / 2}] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Put the track input on the west edge and the results on the east edge, centred on the spine
set west [ports_in_order {trk_valid trk_last trk_data* trk_ready}]
set east [ports_in_order {res_valid res_last res_data* res_ready}]
foreach {names edge} [list $west west $east east] {
  set start [expr {$spine_y - $floorplan_pin_pitch * ([llength $names] - 1) / 2}]
  place_row $names $floorplan_side_pin_layer $floorplan_side_pin_size $edge $start
}

# Start the south edge with the clock at the southwest corner, then resets, register port and scan
set south [ports_in_order {clk_trig rst_trig_n clk_cfg rst_cfg_n cfg_req cfg_we cfg_addr* cfg_wdata* \
  cfg_ack cfg_rdata* scan_en test_mode scan_in* scan_out*}]
place_row $south $floorplan_pin_layer $floorplan_pin_size south [expr {$margin + $halo}]
set placed [expr {[llength $west] + [llength $east] + [llength $south]}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports but $placed placed"
}
puts "floorplan: [llength $west] pins west, [llength $east] east, [llength $south] south"

# Insert well taps and row end caps, cutting the rows around the macros' keep-outs
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

report_stage_timing 2_floorplan
write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
