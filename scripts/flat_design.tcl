# Flat design of both levels at one corner

# Read the design once, when several checks share a session
if {[info exists ::flat_design_read]} {
  return
}
set ::flat_design_read 1

set level $::env(LEVEL)
set corner $::env(CORNER)
if {![info exists tool]} {
  set tool [file rootname [file tail [info script]]]
}

# End a check with its verdict, or keep the session open for the next check
proc flat_verdict {failures message} {
  global tool
  if {[info exists ::flat_session_failures]} {
    incr ::flat_session_failures $failures
    return
  }
  if {$failures > 0} {
    exit 1
  }
  puts "$tool: PASS $message"
}

proc require {path what} {
  global tool
  if {$path eq "" || ![file readable $path]} {
    puts "$tool: FAIL, cannot read $what '$path'"
    exit 1
  }
}

# Read the kit's cell libraries of the corner, then the SRAMs' typical views
if {$corner ni {SS TT FF}} {
  puts "$tool: FAIL, corner '$corner' is none of SS, TT and FF"
  exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# Silence warning 1212, which the kit's Liberty raises for thousands of harmless timing groups
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    require $lib_dir/asap7sc7p5t_$name "Liberty file"
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
puts "$tool: read the $corner libraries"

# Read the netlists and link the level flat
set netlist $::env(NETLIST)
require $netlist "netlist"
read_verilog $netlist
if {$level eq "dtf_top"} {
  set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : ""}]
  require $tile_netlist "tile netlist"
  read_verilog $tile_netlist
}
link_design $level
puts "$tool: linked $level from $netlist"

# Find the tile copies
set tile_copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "dtf_tile"} {
    lappend tile_copies [get_property $inst name]
  }
}
if {$level eq "dtf_top" && [llength $tile_copies] != 8} {
  puts "$tool: FAIL, found [llength $tile_copies] copies of dtf_tile in $level, not 8"
  exit 1
}

# Read the parasitics of each level, the tile's once for each copy
set parasitics 0
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  require $::env(SPEF) "parasitics"
  read_spef $::env(SPEF)
  puts "$tool: read $::env(SPEF)"
  if {$level eq "dtf_top"} {
    set tile_spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : ""}]
    require $tile_spef "tile parasitics"
    foreach copy $tile_copies {
      read_spef -path $copy $tile_spef
    }
    puts "$tool: read $tile_spef for [join $tile_copies {, }]"
  }
  set parasitics 1

  # Check that every driver with a load has its wires
  # Drivers that load nothing, such as the tree's dummy loads, have no wires in the SPEF and are skipped.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation match count listed partial]} {
    puts "$tool: FAIL, cannot read the parasitic annotation report"
    exit 1
  }
  set unannotated {}
  foreach name [string trim $listed] {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
      if {$net ni {"" NULL} && [get_ports -quiet [get_full_name $net]] ne ""} {
        incr loads
      }
    } else {
      set loads 1
    }
    if {$loads > 0} {
      lappend unannotated $name
    }
  }
  puts "$tool: $count drivers have no parasitics, [llength $unannotated] of them with loads, and $partial are partly annotated"
  if {[llength $unannotated] > 0} {
    puts "$tool: FAIL, [llength $unannotated] driven nets have no parasitics, such as [join [lrange $unannotated 0 4] {, }]"
    exit 1
  }
} elseif {[info exists ::env(NO_PARASITICS)] && $::env(NO_PARASITICS) eq "1"} {
  puts "$tool: note, no parasitics: wires are left out, so the figures are estimates"
} else {
  puts "$tool: FAIL, no parasitics given (SPEF); set NO_PARASITICS=1 to run on a netlist before layout"
  exit 1
}

# Read the constraints, with the clocks propagated once a tree is built
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc constraints/${level}_$mode.sdc
require $sdc "constraints"
set ::clock_tree_built $parasitics
read_sdc $sdc
if {$parasitics} {
  set_propagated_clock [all_clocks]
}
puts "$tool: read $sdc"
