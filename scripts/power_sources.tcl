# Supply feed points of the top
#
# Bumps stand on a regular array over the die, VDD and VSS alternating half a pitch apart
# along each row. Each bump lands on a square pad of the chip's upper metal, whose via
# stacks reach every strap of its net on the top layer under the pad. The feed points
# are therefore the crossings, under the pad, of the net's straps on the top layer
# (SOURCE_LAYER, upright) with its straps on the layer below (CROSS_LAYER, level), where
# the grid has its via arrays between the two.
#
# Environment: ODB, SOURCE_LAYER, CROSS_LAYER, BUMP_PITCH_X, BUMP_PITCH_Y, BUMP_PAD (the
# pad's side, um) and OUT, the file that gets the [power] sources lines of the sign-off
# configuration, one bump a line.
set odb $::env(ODB)
set layer $::env(SOURCE_LAYER)
set cross_layer $::env(CROSS_LAYER)
set pitch_x $::env(BUMP_PITCH_X)
set pitch_y $::env(BUMP_PITCH_Y)
set pad $::env(BUMP_PAD)
set out [open $::env(OUT) w]

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Collect a net's straps on a layer: centre line and extent, in um
# Upright straps give {x y0 y1}, level ones {y x0 x1}.
proc net_straps {name strap_layer upright} {
  global block dbu
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "power_sources: net $name is missing"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$upright && $y1 - $y0 > $x1 - $x0} {
        lappend straps [list [expr {($x0 + $x1) / 2.0}] $y0 $y1]
      } elseif {!$upright && $x1 - $x0 > $y1 - $y0} {
        lappend straps [list [expr {($y0 + $y1) / 2.0}] $x0 $x1]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "power_sources: net $name has no [expr {$upright ? "upright" : "level"}] straps on $strap_layer"
  }
  return $straps
}

# Place the bumps and take every crossing of the net's straps under each pad
set half [expr {$pad / 2.0}]
foreach name {VDD VSS} offset {0.25 0.75} {
  set uprights [net_straps $name $layer 1]
  set levels [net_straps $name $cross_layer 0]
  set lines {}
  set bumps 0
  set feeds 0
  for {set y [expr {$die_y0 + $pitch_y / 2.0}]} {$y < $die_y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$die_x0 + $offset * $pitch_x}]} {$x < $die_x1} {set x [expr {$x + $pitch_x}]} {
      set points {}
      foreach upright $uprights {
        lassign $upright ux uy0 uy1
        if {abs($ux - $x) > $half} {
          continue
        }
        foreach level $levels {
          lassign $level ly lx0 lx1
          if {abs($ly - $y) > $half || $ly < $uy0 || $ly > $uy1 || $ux < $lx0 || $ux > $lx1} {
            continue
          }
          lappend points [format {["%s", %.3f, %.3f]} $layer $ux $ly]
        }
      }
      if {[llength $points] == 0} {
        error "power_sources: no $name crossing under the pad at ($x, $y)"
      }
      lappend lines "  [join $points {, }]"
      incr bumps
      incr feeds [llength $points]
    }
  }
  puts $out "sources.$name = \[\n[join $lines ",\n"]\n\]"
  puts "power_sources: $name has $bumps bumps and $feeds feed points"
}
close $out
