# DEF for the GDS stream

set odb $::env(ODB)
set work $::env(GDS_WORK)
set design $::env(LEVEL)

read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "gds: ERROR database holds [$block getName], not $design"
  exit 1
}

# Write the DEF
write_def $work/$design.def
puts "gds: wrote $work/$design.def"

# Return the cut layer of a technology or block via
proc via_cut_layer {via} {
  global cut_layers
  set name [$via getName]
  if {![dict exists $cut_layers $name]} {
    dict set cut_layers $name ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict set cut_layers $name [$layer getName]
      }
    }
  }
  return [dict get $cut_layers $name]
}

# Count the via placements on each cut layer
set cut_layers {}
set via_counts {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      dict incr via_counts [via_cut_layer $via]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      dict incr via_counts [via_cut_layer [$decoder getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      dict incr via_counts [via_cut_layer [$decoder getVia]]
    }
  }
}

# Write the figures that the stream is checked against
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set figures [open $work/$design.figures w]
puts $figures "design $design"
puts $figures [format "die %.4f %.4f %.4f %.4f" \
  [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
puts $figures "instances [llength [$block getInsts]]"
set libs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set libs [[$master getLib] getName] [$master getName] 1
}
dict for {lib masters} $libs {
  puts $figures "lib $lib [dict keys $masters]"
}
dict for {layer count} $via_counts {
  puts $figures "vias $layer $count"
}
close $figures
puts "gds: database has [llength [$block getInsts]] instances, vias $via_counts"
