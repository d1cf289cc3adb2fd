# STRUMA-DTF tile, function mode

# Trigger clock
create_clock -name clk_trig -period 1039.5 [get_ports clk_trig]
set_clock_uncertainty -setup 35 [get_clocks clk_trig]
set_clock_uncertainty -hold 10 [get_clocks clk_trig]

# Hold scan off in function mode, so that every scan mux and clock-gate test enable
# is timed on its functional leg
set_case_analysis 0 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_trig]

# Spine inputs
# A spine register in the tile's column launches every input. At SS its clock to
# output is about 155 ps and two to three buffers across the spine take another
# 150 to 200 ps, and 50 ps is left for the skew between the column's tap and the
# tile's registers. The inputs therefore arrive 400 ps into the cycle.
set spine_in [get_ports {rst_n dist_valid dist_kind[*] dist_sel dist_index[*] dist_data[*] coll_pop}]
set_input_delay {*}$outside -max 400 $spine_in
set_input_delay {*}$outside -min 0 $spine_in

# Spine outputs
# The spine register that takes each output needs about 50 ps of setup, three to
# four buffers back across the spine about 250 ps, and the same 50 ps of skew, with
# room left for the wire. The outputs must therefore leave 500 ps before the next
# edge, about 505 ps into the cycle.
set spine_out [get_ports {coll_done coll_valid coll_data[*]}]
set_output_delay {*}$outside -max 500 $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# Scan chains
# Their ports are cut in function mode, because scan_en selects the functional leg of
# every scan flop and the chains carry nothing.
set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
