# STRUMA-DTF top, implementation constraints
#
# The flow places, builds the tree and repairs against function mode with scan_en left
# free. Placement then buffers it and the scan ports like any other net, and hold
# repair covers the chains' shift paths too. test_mode stays at 0, because with it free
# the reset bypasses would put each reset pin in front of the port budgets (rst_cfg_n
# to cfg_ack at -7 ns, run r11). Sign-off holds both by case analysis in each of its
# modes (function and shift), so this file is never signed off.
source [file join [file dirname [info script]] dtf_top_func.sdc]
unset_case_analysis [get_ports scan_en]

# Time the scan ports for hold at their shift-mode budgets (0 ps at the mean clock
# arrival, as in shift mode), and leave their setup cut: they shift at 100 MHz, so a
# function-mode setup check on them would only add needless repair.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Pad hold at the track input by 15 ps
# Flat timing over both levels takes the port budgets from a mean clock arrival about
# 11 ps earlier than the top's own view (run r22: 297.8 against 308.5 ps at FF), so the
# track inputs met hold at the top by 7.7 ps and missed it flat by 2.9 ps.
set_input_delay {*}$trig_outside -min -15 $track_in
