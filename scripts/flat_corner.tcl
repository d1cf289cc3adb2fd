# Flat timing and clock tree at one corner

# Time the paths first, since the clock tree check propagates the clocks
set ::flat_session_failures 0
source [file dirname [info script]]/flat_timing.tcl
source [file dirname [info script]]/clock_tree.tcl
if {$::flat_session_failures > 0} {
  puts "flat_corner: FAIL, $::flat_session_failures figures over their limits at $corner"
  exit 1
}
puts "flat_corner: PASS at $corner"
