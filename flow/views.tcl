# Abstract and timing views

source flow/common.tcl

open_stage $::env(VIEW_SOURCE)
estimate_parasitics -placement

# Write the abstract with every used layer blocked over the whole block
write_abstract_lef -bloat_occupied_layers $build/$design.lef
puts "views: wrote $build/$design.lef"

# Write the SS timing view
write_timing_model -library_name ${design}_SS $build/${design}_SS.lib
puts "views: wrote $build/${design}_SS.lib"
