# Abstract and timing views

source flow/common.tcl

# Take one corner a session
# With several corners loaded, every view gets the slow corner's clock-to-output.
set corner $::env(TIMING_CORNER)
if {[llength $corner] != 1} {
  puts "views: ERROR TIMING_CORNER must name one corner, not '$corner'"
  exit 1
}

# Open the source with its clock tree propagated from the clock tree stage on
set source $::env(VIEW_SOURCE)
set tree_built [regexp {^[4-6]_} [file tail $source]]
open_stage $source $tree_built

# Find whether the source has detailed routes
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Load the parasitics from a SPEF, from extraction, or from placement
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  puts "views: parasitics from $::env(VIEW_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $build/views_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "views: parasitics extracted to $spef"
} else {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
}
puts "views: clock tree [expr {$tree_built ? "propagated" : "ideal"}], corner $corner"

# Write the abstract with every used layer blocked over the whole block
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "views: wrote $build/$design.lef"
}

# Write the timing view of this session's one corner
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
puts "views: wrote $build/${design}_$corner.lib"
