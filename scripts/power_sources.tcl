# Supply feed points of the top

# Bumps stand on a regular array over the die. Each feeds the block through the chip's
# upper mesh onto the nearest top-layer strap of its net, so the feed point is on that
# strap at the bump's height.
set odb $::env(ODB)
set layer $::env(SOURCE_LAYER)
set pitch_x $::env(BUMP_PITCH_X)
set pitch_y $::env(BUMP_PITCH_Y)

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Collect each net's straps on the layer
proc net_straps {name} {
  global block layer dbu
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "power_sources: net $name is missing"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} {
    error "power_sources: net $name has no straps on $layer"
  }
  return $straps
}

# Place the bumps and drop each onto its net's nearest strap
# VDD and VSS bumps alternate along each row, half a pitch apart.
foreach name {VDD VSS} offset {0.25 0.75} {
  set straps [net_straps $name]
  set points {}
  for {set y [expr {$die_y0 + $pitch_y / 2.0}]} {$y < $die_y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$die_x0 + $offset * $pitch_x}]} {$x < $die_x1} {set x [expr {$x + $pitch_x}]} {
      set best ""
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {$y < $strap_y0 || $y > $strap_y1} {
          continue
        }
        set distance [expr {abs($strap_x - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $strap_x]
        }
      }
      if {$best eq ""} {
        error "power_sources: no $name strap on $layer crosses y = $y"
      }
      lappend points [format {["%s", %.3f, %.3f]} $layer [lindex $best 1] $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
  puts stderr "power_sources: $name has [llength $points] feed points"
}
