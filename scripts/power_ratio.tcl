# Idle and quarter-load power against full load

set tool power_ratio
set level $::env(LEVEL)
set out $::env(POWER_DIR)
set idle_limit_pct 15.0
set quarter_limit_pct 40.0
set annotated_minimum_pct 95.0
set period_ns 1.0395
file mkdir $out

proc fail {message} {
  global tool
  puts "$tool: FAIL, $message"
  exit 1
}

proc run_logged {log args} {
  global tool
  puts "$tool: [join $args { }]"
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    fail "[lindex $args 0] stopped, see $log"
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Write a file only when its text changes, so that a build newer than it is kept
proc write_text {path text} {
  if {[file exists $path] && [read_text $path] eq $text} {
    return
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Gather the simulation sources: the bench, the level's netlists in place of their RTL, and the models
set netlist $::env(NETLIST)
set netlists [list $netlist]
if {$level eq "dtf_top"} {
  lappend netlists $::env(TILE_NETLIST)
}
foreach file $netlists {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set design [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set bench [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))}]

# Put the tile's netlist at u_tile0 alone, the other copies staying RTL as in the sign-off run
set rtl {}
if {$level eq "dtf_tile"} {
  set text [read_text $netlist]
  if {[regsub -line {^module dtf_tile\s*\(} $text "module dtf_tile_gates (" text] != 1} {
    fail "$netlist has no module dtf_tile"
  }
  foreach {match module} [regexp -all -inline -line {^module (\S+?)\s*\(} $text] {
    if {[file exists rtl/$module.v]} {
      fail "module $module of $netlist has the name of an RTL module"
    }
  }
  write_text $out/dtf_tile_gates.v $text
  set text [read_text rtl/dtf_top.v]
  if {[regsub {dtf_tile\s*(#\([^;]*?\))?\s*u_tile0\s*\(} $text "dtf_tile_gates u_tile0 (" text] != 1} {
    fail "cannot find the instance u_tile0 of dtf_tile in rtl/dtf_top.v"
  }
  write_text $out/dtf_top.v $text
  set netlists [list $out/dtf_tile_gates.v]
  foreach file $design {
    lappend rtl [expr {$file eq "rtl/dtf_top.v" ? "$out/dtf_top.v" : $file}]
  }
}
set cells $out/asap7_cells.v
if {![file exists $cells] || [file mtime scripts/cell_models.tcl] > [file mtime $cells]} {
  run_logged $out/cell_models.log env CELL_MODELS=$cells yosys -q -c scripts/cell_models.tcl
}

# Correct the kit's SRAM model, which ORs each write into the old word
set text [read_text $::env(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v]
if {[regsub {\(wd_in\) \| \(mem\[addr_in\]\)} $text {wd_in} text] != 1} {
  fail "the write of the kit's fakeram_256x64 model is not the one expected"
}
write_text $out/fakeram_256x64.v $text

# Build the bench with tracing
# The C++ is compiled without optimization, which takes a third of the time at this size.
set jobs [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set sources [concat scripts/dtf_power_trace.v $bench $rtl $netlists $cells $out/fakeram_256x64.v rtl/fakeram7_128x64.v]
set built [file exists $out/obj/sim]
foreach file [concat $sources scripts/cell_models.tcl] {
  if {$built && [file mtime $file] > [file mtime $out/obj/sim]} {
    set built 0
  }
}
if {$built} {
  puts "$tool: $out/obj/sim is newer than its sources, so it is kept"
} else {
  run_logged $out/verilator.log verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $jobs --timescale 1ns/1ps --top-module dtf_power_trace -Mdir $out/obj -o sim {*}$sources
}

# Run each workload once untraced, which must pass, to find its window
set windows {
  full    test=workload full_start_ns    full_end_ns
  quarter test=quarter  quarter_start_ns quarter_end_ns
  idle    test=quarter  idle_start_ns    idle_end_ns
}
set figures {}
foreach test {test=workload test=quarter} {
  set log $out/[string map {= _} $test].log
  run_logged $log $out/obj/sim +$test +period_ns=$period_ns
  set text [read_text $log]
  if {![regexp -line {^BENCH PASS$} $text]} {
    fail "the $test run does not pass on the netlist, see $log"
  }
  foreach {match name value} [regexp -all -inline -line {^FIGURE (\w+_ns) ([0-9.]+)$} $text] {
    dict set figures $test $name $value
  }
}

# Trace each window
set saif_files {}
foreach {name test start end} $windows {
  if {![dict exists $figures $test $start] || ![dict exists $figures $test $end]} {
    fail "the $test run prints no FIGURE $start and $end"
  }
  set from [dict get $figures $test $start]
  set to [dict get $figures $test $end]
  set saif $out/$name.saif
  file delete $saif
  run_logged $out/${name}_trace.log $out/obj/sim +$test +power_from_ns=$from +power_to_ns=$to +power_file=$saif +period_ns=$period_ns
  dict set saif_files $name [list $saif [expr {($to - $from) * 1000.0}]]
  puts [format "$tool: %s window %.1f to %.1f ns traced into %s" $name $from $to $saif]
}

# Read the typical corner and the level, with its parasitics where they exist
set ::env(CORNER) TT
set ::env(MODE) func
source scripts/flat_design.tcl

# Read the counts of every net below the scope from a trace
# Verilator counts toggles from the window's start, in ps, but the high time of a net from its
# last change, which can lie before the window, so the duty is clipped to one below.
proc read_net_activity {saif scope} {
  set file [open $saif]
  set path {}
  set inside_net 0
  set activity {}
  set depth [llength [split $scope /]]
  set timescale ""
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*\(TIMESCALE (\S+)\)} $line match timescale]} {
      continue
    }
    if {[regexp {^\s*(//.*|\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|DURATION)\M.*)?$} $line]} {
      continue
    }
    if {[regexp {^\s*\(INSTANCE (\S+)} $line match name]} {
      lappend path [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      set inside_net 1
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      if {$inside_net} {
        set inside_net 0
      } else {
        set path [lrange $path 0 end-1]
      }
    } elseif {$inside_net && [regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$} $line match name high toggles]} {
      if {[join [lrange $path 0 [expr {$depth - 1}]] /] eq $scope && [llength $path] >= $depth} {
        set key [join [concat [lrange $path $depth end] [list [string map {\\ {}} $name]]] /]
        dict set activity $key [list $high $toggles]
      }
    } else {
      close $file
      fail "cannot read line $number of $saif: [string range [string trim $line] 0 120]"
    }
  }
  close $file
  if {$timescale ne "1ps"} {
    fail "$saif has the time scale '$timescale', not 1ps"
  }
  return $activity
}

# Measure standard-cell power in each window
# Each leaf pin takes the activity of the net that it sits on in its own module, because the
# trace holds the nets of the netlist and leaves the cells' insides out.
set scope dtf_power_trace/bench/dut
if {$level eq "dtf_tile"} {
  append scope /u_tile0
}
set power {}
foreach name {full quarter idle} {
  lassign [dict get $saif_files $name] saif duration
  puts "$tool: $name window, reading $saif"
  set activity [read_net_activity $saif $scope]
  set annotated 0
  set missing 0
  foreach net [get_nets -hierarchical *] {
    set pins {}
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    set key [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $key]} {
      incr missing [llength $pins]
      continue
    }
    lassign [dict get $activity $key] high toggles
    set_power_activity -pins $pins -density [expr {$toggles / $duration}] -duty [expr {min(1.0, $high / $duration)}]
    incr annotated [llength $pins]
  }
  set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  if {$annotated_pct < $annotated_minimum_pct} {
    fail [format "only %.1f%% of pins have simulated activity in the %s window, at least %.0f%% needed" $annotated_pct $name $annotated_minimum_pct]
  }
  report_power -digits 4
  set groups [sta::design_power [sta::cmd_scene]]
  set cell_power [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
  if {$cell_power <= 0} {
    fail "no standard-cell power in the $name window"
  }
  dict set power $name $cell_power
  puts [format "MEASURE power_%s_%s %.3fmW - INFO" $name $level [expr {$cell_power * 1e3}]]
  puts [format "$tool: %s standard-cell power %.3f mW, %d of %d pins annotated (%.1f%%)" \
    $name [expr {$cell_power * 1e3}] $annotated [expr {$annotated + $missing}] $annotated_pct]
}

# Compare idle and quarter load with full load
# At the tile level only idle is judged. A quarter-load event keeps tiles 0 to 3 busy and leaves 4 to 7
# asleep, so u_tile0 alone says nothing of the block's quarter-load ratio, which the top run judges.
set judged [expr {$level eq "dtf_top" ? {quarter idle} : {idle}}]
set failures 0
set full [dict get $power full]
puts [format "%-8s %10s %8s %8s" window mW ratio limit]
puts [format "%-8s %10.3f %7.1f%% %8s" full [expr {$full * 1e3}] 100.0 {}]
foreach {name limit} [list quarter $quarter_limit_pct idle $idle_limit_pct] {
  set ratio [expr {100.0 * [dict get $power $name] / $full}]
  if {$name ni $judged} {
    puts [format "%-8s %10.3f %7.1f%% %8s" $name [expr {[dict get $power $name] * 1e3}] $ratio "not judged"]
    continue
  }
  puts [format "%-8s %10.3f %7.1f%% %7.0f%%" $name [expr {[dict get $power $name] * 1e3}] $ratio $limit]
  puts [format "MEASURE power_%s_share_%s %.1f%% %.0f%% %s" $name $level $ratio $limit [expr {$ratio > $limit ? "MISS" : "PASS"}]]
  if {$ratio > $limit} {
    puts [format "$tool: FAIL, %s power is %.1f%% of full load, at most %.0f%% allowed" $name $ratio $limit]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "$tool: PASS, [join $judged { and }] power within the specification's share of full load"
