# Session setup

source flow/asap7.tcl
source flow/$::env(LEVEL).tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read physical views
proc read_physical {} {
  global cell_vts macros blocks
  read_lef $::platform_tech_lef
  foreach vt $cell_vts {
    read_lef [platform_cell_lef $vt]
  }
  foreach macro $macros {
    read_lef [platform_macro_lef $macro]
  }
  foreach block $blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

# Read the timing views of one corner, or of several as named analysis corners
proc read_timing {} {
  global cell_vts macros blocks
  set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach vt $cell_vts {
      foreach lib [platform_libs $vt $corner] {
        read_liberty {*}$option $lib
      }
    }
    foreach macro $macros {
      read_liberty {*}$option [platform_macro_lib $macro]
    }
    foreach block $blocks {
      read_liberty {*}$option $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
}

# Read the constraints again once parasitics change the tree's arrivals
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open a stage's checkpoint with timing, constraints and parasitic estimates
# Once the tree is built, the SDC counts its port budgets from the tree's mean arrival.
proc open_stage {odb {tree_built 0}} {
  global floorplan_top_layer
  read_timing
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints
  source $::platform_dir/setRC.tcl
  foreach pattern $::resize_dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
  set clock_layers M4-$floorplan_top_layer
  if {[info exists ::route_clock_layers]} {
    set clock_layers $::route_clock_layers
  }
  set_routing_layers -signal M2-$floorplan_top_layer -clock $clock_layers
  puts "[file tail $odb]: [llength [get_cells *]] instances"
}

# Report setup timing in one place for every stage
proc report_stage_timing {stage} {
  global reports
  set file $reports/${stage}_timing.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end >> $file
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  puts "$stage: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Connect the test enable of every clock gate to scan_en
# Synthesis ties the inferred gates' SE low. Their tie cells are removed once nothing else reads them.
proc tie_clock_gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set moved 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_en} {
      continue
    }
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set ties [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    $pin disconnect
    $pin connect $scan_en
    incr moved
  }
  # Remove them in name order, because the order of removal decides the identifiers that
  # later cells and nets take
  set removed 0
  foreach name [lsort [dict keys $ties]] {
    set tie [dict get $ties $name]
    set out [lindex [$tie getITerms] 0]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        set out $term
      }
    }
    set net [$out getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "clock gates: $moved test enables moved to scan_en, $removed tie cells removed"
}
