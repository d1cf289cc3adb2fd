# Abstract and timing views

source flow/common.tcl

open_stage $::env(VIEW_SOURCE)
estimate_parasitics -placement

set corner $::env(TIMING_CORNER)

# Write the abstract with every used layer blocked over the whole block
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "views: wrote $build/$design.lef"
}

# Write the timing view of this session's one corner
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
puts "views: wrote $build/${design}_$corner.lib"
