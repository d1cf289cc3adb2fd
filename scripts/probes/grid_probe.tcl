# Stand-alone grid probe: the top's M1, M2, M5, M6 and M7 supply grid on a 30 um die
#
# A design experiment for choosing strap widths, not a sign-off check: it builds the grid
# with the top's own pdngen settings and a strap width and pitch for M6 and M7 from the
# environment (WIDTH, PITCH), and writes OUT_DEF for grid_probe.sh to stream and run
# through the kit's rule deck.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(PROBE_V)
link_design probe
initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92} -site asap7sc7p5t
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $::env(WIDTH) -spacing 0.096 -pitch $::env(PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $::env(WIDTH) -spacing 0.096 -pitch $::env(PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
pdngen
write_def $::env(OUT_DEF)
