# Placement

source flow/common.tcl
source flow/scan.tcl

open_stage $build/2_pdn.odb
set block [ord::get_db_block]

# Spread the cells with timing weights
# Hold scan_en at 0 while the placer weights nets by timing: with it free, the placer's
# virtual repair failed on a buffered long wire (RSZ-2008, run r11). Reading the
# constraints again frees it for port buffering and repair.
set_case_analysis 0 [get_ports scan_en]
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density
read_constraints
estimate_parasitics -placement
report_stage_timing 3_1_global_place

# Stitch the scan chains by location
scan_stitch $scan_chains
estimate_parasitics -placement

# Buffer every port
# A buffer at each pin isolates the port from the logic behind it (sign-off's port
# buffer check). The flow SDC leaves scan_en and test_mode free, so they are buffered too.
puts "place: port buffers"
buffer_ports -inputs -outputs

# Buffer the inputs that buffer_ports skips because case analysis holds them (test_mode)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[$bterm getIoType] ne "INPUT" || [string match "clk_*" [$bterm getName]] || [llength $iterms] == 0
      || ([llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_[regsub -all {[\[\]]} [$bterm getName] _]
  puts "place: buffered [$bterm getName]"
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
puts "place: electrical repair"
repair_design
estimate_parasitics -placement

# Repair setup, letting the resizer swap to faster flavours
puts "place: setup repair"
repair_timing -setup -setup_margin $place_setup_margin
estimate_parasitics -placement
report_stage_timing 3_2_repair

# Legalize
puts "place: detailed placement"
detailed_placement
report_stage_timing 3_3_detail

write_db $build/3_3_detail.odb
puts "place: wrote $build/3_3_detail.odb"
