# Scan insertion

# Both flops of every reset synchronizer and two-flop synchronizer stay plain, so
# that no chain starts, passes or ends inside a clock-domain crossing.
set scan_synchronizer_pattern {^(u_reset_trig|u_reset_cfg|u_cfg_sync/u_sync_[a-z_]+)/[^/]+$}

# Replace the plain flip-flops by scan flip-flops of the same flavour and drive
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan: scan_en is missing or unconnected"
  }
  set scan_en [$port getNet]
  set swapped 0
  set kept {}
  set added_area 0

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} [$master getName] match drive flavour]} {
      continue
    }
    if {[regexp $::scan_synchronizer_pattern $name]} {
      dict lappend kept [file dirname $name] $name
      continue
    }
    set scan_master [$db findMaster SDFHx$drive$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx$drive$flavour for $name"
    }

    # Note the connections and position
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "scan: pin $pin of $name is unconnected"
      }
      lappend nets $pin $net
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    # Put the scan flip-flop in its place under the same name
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en

    # Hold SI on the flop's own output until stitching. It then floats nowhere and
    # adds no wire for the placer to pull on.
    [$scan findITerm SI] connect [dict get $nets QN]
    set added_area [expr {$added_area + [$scan_master getWidth] * [$scan_master getHeight] \
      - [$master getWidth] * [$master getHeight]}]
    incr swapped
  }

  # Check that each synchronizer kept exactly its two flops
  set kept_count 0
  dict for {synchronizer flops} $kept {
    if {[llength $flops] != 2} {
      error "scan: synchronizer $synchronizer has [llength $flops] flip-flops: $flops"
    }
    incr kept_count 2
  }
  if {$swapped == 0} {
    error "scan: no flip-flop to swap"
  }
  puts "scan: swapped $swapped flip-flops, kept $kept_count synchronizer flip-flops"
  puts [format "scan: cell area grew by %.1f um2" [expr {$added_area / double([$block getDbUnitsPerMicron]) ** 2}]]
}

# Return the clock port behind a clock net, through clock gates and buffers
proc scan_clock_port {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    switch -glob -- [[$driver getMaster] getName] {
      ICG* {
        set net [[$driver findITerm CLK] getNet]
      }
      BUF* -
      HB* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        error "scan: clock net [$net getName] is driven by [$driver getName], no clock gate or buffer"
      }
    }
  }
}

# Order flip-flops in horizontal bands, west to east and back in turn
proc scan_order {flops} {
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }

  # Make each band about two flop spacings tall
  set band [expr {max(1.0, 2.0 * sqrt(($x_max - $x_min + 1.0) * ($y_max - $y_min + 1.0) / [llength $flops]))}]
  set keys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int(($y - $y_min) / $band)}]
    set column [expr {$row % 2 ? -$x : $x}]
    lappend keys [list $row $column [$flop getName] $flop]
  }
  set keys [lsort -dictionary -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  set keys [lsort -integer -index 0 $keys]
  return [lmap key $keys {lindex $key 3}]
}

# Connect one chain from scan_in through the flops to scan_out
proc scan_connect {index flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan: scan_in\[$index\] is missing or unconnected"
  }
  set previous [$port getNet]
  if {[llength [$previous getITerms]] != 0} {
    error "scan: scan_in\[$index\] already has loads"
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Move the output buffer from its tie cell to the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan: scan_out\[$index\] is missing or unconnected"
  }
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan: scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    error "scan: the buffer of scan_out\[$index\] is not driven by a tie cell"
  }
  $buffer_input disconnect
  $buffer_input connect $previous

  # Remove the tie cell once nothing else reads it
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index has [llength $flops] flip-flops"
}

# Stitch the scan flip-flops into chains by location, one clock to a chain
# Each chain is given as {index clock_port}. The flops of one clock are shared evenly
# between its chains.
proc scan_stitch {chains} {
  set block [ord::get_db_block]

  # Group the scan flip-flops by clock port
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp $::scan_synchronizer_pattern [$inst getName]]} {
      error "scan: synchronizer flip-flop [$inst getName] is a scan flip-flop"
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    dict lappend domains [scan_clock_port [[$inst findITerm CLK] getNet]] $inst
  }

  # Check that every clock has a chain and every chain a clock
  foreach chain $chains {
    lassign $chain index clock
    if {![dict exists $domains $clock]} {
      error "scan: chain $index is on $clock, which clocks no scan flip-flop"
    }
  }
  dict for {clock flops} $domains {
    if {[lsearch -index 1 -exact $chains $clock] < 0} {
      error "scan: [llength $flops] flip-flops on $clock but no chain for that clock"
    }
  }

  # Share each clock's flops between its chains, in order of location
  dict for {clock flops} $domains {
    set indices {}
    foreach chain $chains {
      lassign $chain index chain_clock
      if {$chain_clock eq $clock} {
        lappend indices $index
      }
    }
    set flops [scan_order $flops]
    set count [llength $indices]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      if {$last < $first} {
        error "scan: chain [lindex $indices $chain] would be empty"
      }
      scan_connect [lindex $indices $chain] [lrange $flops $first $last]
    }
  }

  # Check the clock gates' test enables, which the floorplan moved to scan_en
  set scan_en [[$block findBTerm scan_en] getNet]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm SE] getNet] ne $scan_en} {
        error "scan: the test enable of clock gate [$inst getName] is not on scan_en"
      }
      incr gates
    }
  }
  puts "scan: $gates clock gates take their test enable from scan_en"
}
