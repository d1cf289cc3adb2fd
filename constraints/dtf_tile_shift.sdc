# STRUMA-DTF tile, scan shift mode

# Trigger clock
create_clock -name clk_trig -period 10000 [get_ports clk_trig]
set_clock_uncertainty -setup 35 [get_clocks clk_trig]
set_clock_uncertainty -hold 10 [get_clocks clk_trig]

# Hold scan on in shift mode, so that every scan flop takes its scan input and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Spine inputs and outputs at their function-mode budgets
set spine_in [get_ports {rst_n dist_valid dist_kind[*] dist_sel dist_index[*] dist_data[*] coll_pop}]
set spine_out [get_ports {coll_done coll_valid coll_data[*]}]
set_input_delay {*}$outside -max 400 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 500 $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# Scan chains
# Both chains run between the top's south pins, which have 4 ns each way, and the
# tile. Another 1 ns each way is left for the top's own wiring.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
