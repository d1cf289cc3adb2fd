# STRUMA-DTF tile, timing views

# Trigger clock
create_clock -name clk_trig -period 1039.5 [get_ports clk_trig]

# Leave scan_en free and the ports undriven while the views are written. The view
# then holds both the functional and the scan arcs, which the top's modes select by
# its own case analysis, and no clock driver is counted into every arc.
set_load 4 [all_outputs]

# Spine ports
set_input_delay 400 -clock clk_trig [get_ports {rst_n dist_valid dist_kind[*] dist_sel dist_index[*] dist_data[*] coll_pop}]
set_output_delay 500 -clock clk_trig [get_ports {coll_done coll_valid coll_data[*]}]

# Scan ports
set_input_delay 400 -clock clk_trig [get_ports {scan_en scan_in[*]}]
set_output_delay 500 -clock clk_trig [get_ports {scan_out[*]}]
