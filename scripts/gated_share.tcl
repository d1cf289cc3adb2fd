# Gated flip-flop share

set tool gated_share
set clock_ports {clk_trig clk_cfg}
set tile_module dtf_tile
set minimum_pct 92.0
source [file dirname [info script]]/netlist_db.tcl

# Name the unit of each first-level instance, folding the tile copies into one row
set tile_copies {}
foreach modinst [[$block getTopModule] getChildren] {
  set name [$modinst getName]
  set module [[$modinst getMaster] getName]
  if {$module eq $tile_module || $module eq "${tile_module}_$name"} {
    lappend tile_copies $name
  }
}
set unit_of_modinst {}
foreach modinst [[$block getTopModule] getChildren] {
  set name [$modinst getName]
  if {$name in $tile_copies} {
    dict set unit_of_modinst $name "$tile_module x[llength $tile_copies]"
  } else {
    dict set unit_of_modinst $name $name
  }
}

# Name a cell's unit by its first-level instance, or by its name's first part in a flat netlist
proc unit_of {inst} {
  global unit_of_modinst level
  set modinst [[$inst getModule] getModInst]
  if {$modinst eq "NULL"} {
    set parts [split [$inst getName] /]
    if {[llength $parts] > 1} {
      return [lindex $parts 0]
    }
    return "$level (own cells)"
  }
  while {[[$modinst getParent] getModInst] ne "NULL"} {
    set modinst [[$modinst getParent] getModInst]
  }
  return [dict get $unit_of_modinst [$modinst getName]]
}

# Take a clock gate whose enable or test enable is tied high for a buffer
proc always_open {gate} {
  foreach pin {ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "POWER"} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Classify the net on a clock pin as gated, ungated, or an error, walking back through
# buffers and inverters. A net reached from a clock gate's GCLK is gated, one reached
# from a clock port is not.
array set net_class {}
proc clock_class {net} {
  global net_class clock_ports
  set path {}
  while {1} {
    set key [$net getName]
    if {[info exists net_class($key)]} {
      set result $net_class($key)
      break
    }
    lappend path $key
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    if {[llength $drivers] + [llength $ports] != 1} {
      set result [list error "net $key has [llength $drivers] cell drivers and ports {$ports}"]
      break
    }
    if {[llength $ports] == 1} {
      if {[lindex $ports 0] in $clock_ports} {
        set result [list ungated [lindex $ports 0]]
      } else {
        set result [list error "net $key comes from port [lindex $ports 0], which is no clock"]
      }
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      if {![always_open $inst]} {
        set result [list gated [$inst getName]]
        break
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} {
        set result [list error "clock gate [$inst getName] has no clock"]
        break
      }
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set result [list error "net $key is driven by [$inst getName] ($master), which is no buffer, inverter or clock gate"]
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      set result [list error "buffer [$inst getName] has [llength $inputs] connected inputs"]
      break
    }
    set net [lindex $inputs 0]
  }
  foreach key $path {
    set net_class($key) $result
  }
  return $result
}

# Count flip-flops and gated flip-flops by unit
puts "gated_share: tracing the clock of every flip-flop in $level"
set flops {}
set gated {}
set errors 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    puts "gated_share: ERROR flip-flop [$inst getName] ($master) has no clock net"
    incr errors
    continue
  }
  lassign [clock_class [$clock getNet]] kind detail
  if {$kind eq "error"} {
    puts "gated_share: ERROR clock of [$inst getName]: $detail"
    incr errors
    continue
  }
  set unit [unit_of $inst]
  dict incr flops $unit
  dict incr gated $unit 0
  if {$kind eq "gated"} {
    dict incr gated $unit
  }
}
if {$errors > 0} {
  puts "gated_share: FAIL, $errors flip-flops could not be traced"
  exit 1
}
if {[dict size $flops] == 0} {
  puts "gated_share: FAIL, no flip-flop found in $level"
  exit 1
}

# Print the table and the total
set total_flops 0
set total_gated 0
puts [format "%-36s %8s %8s %8s" unit flops gated share]
foreach unit [lsort [dict keys $flops]] {
  set count [dict get $flops $unit]
  set behind [dict get $gated $unit]
  incr total_flops $count
  incr total_gated $behind
  puts [format "%-36s %8d %8d %7.1f%%" [string map {\\ {}} $unit] $count $behind [expr {100.0 * $behind / $count}]]
}
set share [expr {100.0 * $total_gated / $total_flops}]
puts [format "%-36s %8d %8d %7.1f%%" total $total_flops $total_gated $share]

# Compare with the specification's share
puts [format "MEASURE gated_flops_%s %.1f%% %.0f%% %s" $level $share $minimum_pct [expr {$share < $minimum_pct ? "MISS" : "PASS"}]]
if {$share < $minimum_pct} {
  puts [format "gated_share: FAIL, %.1f%% of flip-flops are behind a clock gate, at least %.0f%% required" $share $minimum_pct]
  exit 1
}
puts [format "gated_share: PASS, %.1f%% of flip-flops are behind a clock gate (at least %.0f%%)" $share $minimum_pct]
