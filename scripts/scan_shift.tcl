# Scan shift through every chain

set tool scan_shift
set out $::env(SCAN_DIR)
file mkdir $out
source [file dirname [info script]]/netlist_db.tcl
if {$level ne "dtf_top"} {
  puts "$tool: FAIL, the shift test runs on dtf_top, whose chains pass through every tile"
  exit 1
}

# Trace each chain from its scan output back to a scan input, counting flip-flops and inversions
proc trace_chain {chain} {
  global block tool
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set length 0
  set invert 0
  set visited {}
  while {1} {
    if {[dict exists $visited [$net getName]]} {
      error "chain $chain loops at net [$net getName]"
    }
    dict set visited [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        if {![regexp {^scan_in\[(\d+)\]$} [$port getName] match source]} {
          error "chain $chain starts at port [$port getName]"
        }
        return [list $source $length $invert]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] of chain $chain has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    switch -regexp -matchvar match -- $master {
      {^SDF} {
        incr length
        set invert [expr {$invert ^ ($output eq "QN")}]
        set next SI
      }
      {^(BUF|HB)} {
        set next A
      }
      {^INV} {
        set invert [expr {$invert ^ 1}]
        set next A
      }
      {^D[HL]L} {
        set next D
      }
      default {
        error "chain $chain reaches [$inst getName] ($master), which is no scan flip-flop, buffer or lockup latch"
      }
    }
    set iterm [$inst findITerm $next]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $next of [$inst getName] in chain $chain is unconnected"
    }
    set net [$iterm getNet]
  }
}

puts "$tool: tracing the 18 chains"
set chain_file $out/chains.txt
set file [open $chain_file w]
set flops 0
for {set chain 0} {$chain < 18} {incr chain} {
  if {[catch {trace_chain $chain} result]} {
    puts "$tool: FAIL, $result"
    exit 1
  }
  lassign $result source length invert
  puts "$tool: chain $chain runs from scan_in\[$source\] through $length flip-flops, [expr {$invert ? {inverted} : {not inverted}}]"
  puts $file "$source $length $invert"
  incr flops $length
}
close $file

# Compare the chains with the scan flip-flops of the netlist
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$flops != $scan_flops} {
  puts "$tool: FAIL, the chains hold $flops of the $scan_flops scan flip-flops"
  exit 1
}
puts "$tool: the chains hold all $scan_flops scan flip-flops"

proc run_logged {log args} {
  global tool
  puts "$tool: [join $args { }]"
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    puts "$tool: FAIL, [lindex $args 0] stopped, see $log"
    exit 1
  }
}

# Build the shift test on the netlists with Liberty-based cell models
# The C++ is compiled without optimization, which builds several times faster and still shifts in seconds.
set cells $out/asap7_cells.v
run_logged $out/cell_models.log env CELL_MODELS=$cells yosys -q -c scripts/cell_models.tcl
set jobs [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set sources [concat scripts/dtf_scan_tb.v $netlists $cells $::env(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v rtl/fakeram7_128x64.v]
run_logged $out/verilator.log verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $jobs \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps --top-module dtf_scan_tb -Mdir $out/obj -o sim {*}$sources

# Shift, count the chains that pass, and judge by the last line
set log $out/shift.log
run_logged $log $out/obj/sim +chains=$chain_file
set text [exec cat $log]
puts $text
set clean 0
foreach {match checked wrong} [regexp -all -inline -line {^scan: chain \d+ from .*, (\d+) bits checked, (\d+) wrong$} $text] {
  if {$checked > 0 && $wrong == 0} {
    incr clean
  }
}
set passed [regexp -line {^SCAN PASS$} $text]
puts "MEASURE scan_chains_$level $clean 18 [expr {$passed && $clean == 18 ? {PASS} : {MISS}}]"
if {!$passed || $clean != 18} {
  puts "$tool: FAIL, $clean of 18 chains shift cleanly, see $log"
  exit 1
}
puts "$tool: PASS, every chain shifts its pattern through in its own length"
