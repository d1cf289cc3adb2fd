# ECO on the routed database
#
# Each round extracts the routed wires and checks setup, hold, slew and capacitance. If
# anything is left, it repairs with those parasitics:
# - a buffer at every scan input port that meets logic directly;
# - where the level sets a bar, a buffer for each group of far loads on a net whose far
#   pins are over it;
# - slew and capacitance, which with scan_en free in the flow SDC includes the scan
#   enable's fanout;
# - clock pins over the clock slew limit, by upsizing the buffer that drives them;
# - setup, then hold at the fast corner, which with the scan ports timed covers the
#   chains' heads.
# Cells that were placed before the round stay where they are; new and resized ones are
# legalised around them, and every signal net is routed again. The next round checks
# the new routes, until nothing is left or the rounds run out.

source flow/common.tcl

open_stage $build/5_route.odb 1
set block [ord::get_db_block]
set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
define_process_corner -ext_model_index 0 X
set eco_rounds 4

# Extract the routed wires and check what is left
# Returns the number of misses: negative setup or hold slack, and pins over a slew or
# capacitance limit.
proc eco_check {stage} {
  global build corners
  puts "eco: extraction ($stage)"
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $build/$stage.spef
    }
  } else {
    read_spef $build/$stage.spef
  }
  read_constraints
  report_stage_timing $stage
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $::reports/${stage}_electrical.txt
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "$stage: setup worst slack [sta::format_time $setup 1] ps, hold worst slack\
    [sta::format_time $hold 1] ps, $electrical pins over a slew or capacitance limit"
  return [expr {($setup < 0) + ($hold < 0) + $electrical}]
}

# Note masters, places and net pins
proc eco_instances {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

# Split the far loads of nets whose routed wire gives their far pins too slow a slew
# The ECO's slew repair works from its own wire estimate, which left a BUFx24 driving
# 54 keeper mux inputs over 70 um of routed wire with 377 ps at the far pins (limit
# 320 ps) after three rounds (run r16). Each net of at least min_loads loads with a load
# over the bar gets one buffer for each square of the level's span that holds at least
# two loads farther than the radius from its driver, at those loads' centroid; the
# driver keeps the near loads. Nets with fewer loads are left to the slew repair: split
# into single far loads, the spine's long nets and the scan enable got slower (run r17).
proc eco_split_far_loads {bar_ps radius span cell min_loads} {
  set inserted 0
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::sta_to_db_pin $driver] eq "NULL"} {
      continue
    }
    set loads {}
    set over 0
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $bar_ps} {
        set over 1
      }
    }
    if {$clock || !$over || [llength $loads] < $min_loads} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    set dx [ord::dbu_to_microns $dx]
    set dy [ord::dbu_to_microns $dy]
    set bins {}
    foreach load $loads {
      lassign $load pin x y
      if {abs($x - $dx) + abs($y - $dy) <= $radius} {
        continue
      }
      dict lappend bins [list [expr {int(floor($x / $span))}] [expr {int(floor($y / $span))}]] $load
    }
    set groups 0
    foreach key [lsort [dict keys $bins]] {
      set group [dict get $bins $key]
      if {[llength $group] < 2} {
        continue
      }
      incr groups
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      set location [list [format %.3f [expr {$sx / $n}]] [format %.3f [expr {$sy / $n}]]]
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pins \
        -location $location -buffer_name eco_split
      incr inserted
    }
    puts "eco: [get_full_name $net] split, $groups far groups of [llength $loads] loads"
  }
  return $inserted
}

# Repair and route again until the check is clean
set round 0
set misses [eco_check 5_eco_start]
set port_buffers 0
set split_buffers 0
set clock_resized 0
set changed 0
set new_nets 0
set added 0
set unrouted 0
while {$misses > 0 && $round < $eco_rounds} {
  incr round
  puts "eco: round $round, $misses misses"

  # Note every instance's master and place, and every net's pins
  set instances_before [eco_instances $block]
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
  puts "eco: [dict size $instances_before] instances and [dict size $nets_before] nets noted"

  remove_fillers
  global_route -start_incremental

  # Buffer the scan input ports that meet logic directly
  set port_buffers 0
  foreach port [get_ports -quiet {scan_in[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set direct [expr {!([llength $iterms] == 1
                        && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]])}]
    if {$direct} {
      set box [$bterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name eco_port_[regsub -all {[\[\]]} [$bterm getName] _]
      incr port_buffers
    }
  }
  puts "eco: $port_buffers scan port buffers"

  # Split the far loads of nets whose far pins are over the slew bar
  # Split from the second round on, once the slew repair has had a round of its own
  set split_buffers 0
  if {[info exists eco_split_slew_bar_ps] && $round > 1} {
    set split_buffers [eco_split_far_loads $eco_split_slew_bar_ps $eco_split_radius \
      $eco_split_span $eco_split_buffer $eco_split_min_loads]
  }
  puts "eco: $split_buffers split buffers"

  # Repair slew and capacitance, the scan enable's fanout among them
  puts "eco: electrical repair"
  repair_design -slew_margin 10 -cap_margin 10

  # Upsize the buffers that drive clock pins over the slew limit
  # Sign-off's limit holds at the typical corner, and the slow corner is loaded here, so
  # the bar is the level's slow-corner equivalent (set with its reason in the level's
  # settings). Slews read in the SDC's unit, ps.
  set clock_resized 0
  set slew_bar $eco_clock_slew_bar_ps
  set drivers {}
  foreach pin [get_pins -quiet -hierarchical *_DFF_P_/CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_bar} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[dict exists $eco_clock_upsize $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $eco_clock_upsize $master]]
      incr clock_resized
      puts "eco: $name $master -> [dict get $eco_clock_upsize $master]"
    } else {
      puts "eco: $name ($master) drives clock pins over the slew bar and has no larger size here"
    }
  }
  puts "eco: $clock_resized clock buffers upsized"

  # Repair setup, then hold at the fast corner
  puts "eco: setup repair"
  # Leave pin swaps and gate clones out, because the incremental global route does not
  # follow them: the hold repair after them stopped on RSZ-0074 (a net routed to 1 of
  # its 7 pins) in a tile built with another thread count.
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_max_passes \
    -skip_pin_swap -skip_gate_cloning
  puts "eco: hold repair"
  # Free the delay cells for hold repair alone
  # With them free, the slew repair took HB1xp67 as a repeater on a long wire of the top
  # (405 ps of slew), and setup fell from -56 to -176 ps (run r15).
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $eco_hold_margin -max_passes $eco_max_passes
  set_dont_use [get_lib_cells HB*]

  # Legalise new and resized cells around the others, which stay locked where they were
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
        && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged instances locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Count the nets whose pins changed or moved
  set changed 0
  set new_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
      incr new_nets
    } elseif {[dict get $nets_before $name] ne [eco_net_pins $net]} {
      incr changed
    }
  }
  set instances_after [eco_instances $block]
  set added [expr {[dict size $instances_after] - [dict size $instances_before]}]
  puts "eco: $changed nets changed, $new_nets new nets, $added instances more than before"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

  # Route every signal net again in detail
  # Routed incrementally, with only the changed nets unrouted, the router laid new wires
  # for every net over the old ones and counted 858,000 violations halfway through its
  # first pass (run r11). Every signal wire is therefore removed, and the nets are routed
  # again from the new guides.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: $unrouted nets unrouted"
  write_db $build/5_eco_placed.odb
  puts "eco: detailed route"
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

  # Write the routes before they are extracted
  # Extraction drops the router's patches from the database, which then broke the
  # minimum-area rule 16,000 times on M2 to M4 (run r14).
  global_connect
  write_db $build/5_eco.odb
  puts "eco: wrote $build/5_eco.odb"
  set misses [eco_check 5_eco_round$round]
}
puts "eco: $round rounds, $misses misses left"
if {$round == 0} {
  file copy -force $build/5_route.odb $build/5_eco.odb
  puts "eco: nothing to repair, $build/5_route.odb copied to $build/5_eco.odb"
}

set report [open $reports/5_eco.txt w]
puts $report "rounds $round"
puts $report "misses_left $misses"
puts $report "port_buffers $port_buffers"
puts $report "split_buffers $split_buffers"
puts $report "clock_buffers_upsized $clock_resized"
puts $report "nets_changed $changed"
puts $report "nets_unrouted $unrouted"
puts $report "nets_new $new_nets"
puts $report "instances_added $added"
close $report
