# Utilization of a level's core

set tool utilization
set level $::env(LEVEL)
set odb $::env(ODB)
if {![file readable $odb]} {
  puts "$tool: FAIL, cannot read $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "$tool: FAIL, $odb holds no block $level"
  exit 1
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sum the cell area by kind
# Taps are left out as in the floorplan check, so that both figures count the same cells.
set area [dict create logic 0.0 fill 0.0 tap 0.0 macro 0.0]
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  switch -- [$master getType] {
    CORE_SPACER {
      set kind fill
      incr fill_count
    }
    CORE_WELLTAP -
    ENDCAP {
      set kind tap
    }
    default {
      set kind [expr {[$master isBlock] ? "macro" : "logic"}]
    }
  }
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}

# Compare with the core less its macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron - [dict get $area macro]}]
if {$core_area <= 0 || [dict get $area logic] <= 0} {
  puts "$tool: FAIL, $odb has no core or no cells"
  exit 1
}
set share [expr {100.0 * [dict get $area logic] / $core_area}]
puts [format "%-8s %12s %8s" kind um2 share]
foreach kind {logic tap fill} {
  puts [format "%-8s %12.1f %7.1f%%" $kind [dict get $area $kind] [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "%-8s %12.1f" core $core_area]
if {$fill_count == 0} {
  puts "$tool: note, $odb holds no fill cells yet"
}
puts [format "$tool: %s cells without taps and fill take %.1f%% of the core" $level $share]
puts [format "MEASURE utilization_%s %.1f%% - INFO" $level $share]
