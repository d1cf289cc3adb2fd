# Netlists of a level without timing

set level $::env(LEVEL)
set netlists $::env(NETLIST)
if {[info exists ::env(TILE_NETLIST)] && $::env(TILE_NETLIST) ne ""} {
  lappend netlists $::env(TILE_NETLIST)
}

# Read the kit's cell and macro abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Read and link the netlists
# Leave the Liberty out, because only the connections are needed here
suppress_message ORD 2011
suppress_message ORD 11
foreach netlist $netlists {
  if {![file readable $netlist]} {
    puts "$tool: FAIL, cannot read $netlist"
    exit 1
  }
  puts "$tool: reading $netlist"
  read_verilog $netlist
}
link_design -hier $level
set block [ord::get_db_block]
