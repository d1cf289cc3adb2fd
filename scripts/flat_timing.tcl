# Flat setup and hold timing

set tool flat_timing
source [file dirname [info script]]/flat_design.tcl
if {!$parasitics} {
  puts "$tool: note, the clocks are ideal before layout"
}

# Report the worst paths of each check
puts "$tool: worst setup paths at $corner"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "$tool: worst hold paths at $corner"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Compare the worst slack of each check with zero
set failures 0
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {$slack eq "" || ![string is double $slack]} {
    puts "$tool: FAIL, no $check path was timed at $corner"
    incr failures
    continue
  }
  puts [format "$tool: %s at %s, worst slack %.1f ps, total negative slack %.1f ps" $check $corner $slack $tns]
  if {$slack < 0} {
    puts [format "$tool: FAIL, %s slack %.1f ps at %s" $check $slack $corner]
    incr failures
  }
  puts [format "MEASURE flat_%s_%s_%s %.1fps 0ps %s" $check $mode $corner $slack [expr {$slack < 0 ? "MISS" : "PASS"}]]
}
flat_verdict $failures "at $corner in $mode mode, setup and hold slack not negative"
