# Clock insertion delay and skew, flat

set tool clock_tree
set insertion_limit_ps 595.0
set skew_limit_ps 100.0
source [file dirname [info script]]/flat_design.tcl

# Propagate the clocks, through the gates alone before layout
# The latency report also brings the arrivals up to date, which the pin properties below need.
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Take the late arrival of the rising edge at every flip-flop's clock pin, by clock
set errors 0
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(DFF|SDF)} $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "$tool: ERROR [get_full_name $pin] ($cell) is reached by [llength $clocks] clocks"
    incr errors
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {$errors > 0} {
  puts "$tool: FAIL, $errors flip-flops have no single clock"
  exit 1
}
if {![dict exists $arrivals clk_trig]} {
  puts "$tool: FAIL, clk_trig reaches no flip-flop"
  exit 1
}

# Report insertion and skew of each clock, and compare them with the specification's limits
set failures 0
puts [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner flops earliest mean worst skew]
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] worst worst_pin
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  set skew [expr {$worst - $earliest}]
  puts [format "%-10s %-6s %8d %8.1fps %8.1fps %8.1fps %8.1fps" $clock $corner [llength $sorted] $earliest $mean $worst $skew]
  puts "$tool: $clock earliest at $earliest_pin, latest at $worst_pin"
  if {$worst > $insertion_limit_ps} {
    puts [format "$tool: FAIL, %s insertion delay %.1f ps at %s, at most %.0f ps allowed" $clock $worst $corner $insertion_limit_ps]
    incr failures
  }
  if {$skew > $skew_limit_ps} {
    puts [format "$tool: FAIL, %s skew %.1f ps at %s, at most %.0f ps allowed" $clock $skew $corner $skew_limit_ps]
    incr failures
  }
  puts [format "MEASURE clock_insertion_%s_%s %.1fps %.0fps %s" $clock $corner $worst $insertion_limit_ps \
    [expr {$worst > $insertion_limit_ps ? "MISS" : "PASS"}]]
  puts [format "MEASURE clock_skew_%s_%s %.1fps %.0fps %s" $clock $corner $skew $skew_limit_ps \
    [expr {$skew > $skew_limit_ps ? "MISS" : "PASS"}]]
}
flat_verdict $failures [format "at %s, insertion at most %.0f ps and skew at most %.0f ps" $corner $insertion_limit_ps $skew_limit_ps]
