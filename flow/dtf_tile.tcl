# Refit tile settings

set design dtf_tile
set macros {}
set blocks {}

# Synthesis
set synth_parameters {}
set synth_vts {L R}
set synth_flop_vt L
set synth_map_vt L
set synth_corner SS
set synth_period_ps 1040
set synth_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*}
set synth_clock_gate_min_flops 4

# Cells for placement and repair
# The resizer may take SLVT cells on critical paths, within the 25% share.
set cell_vts {L R SL}
set resize_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
set floorplan_utilization 0.58
set floorplan_aspect 0.75
set floorplan_margin 1.08
set floorplan_pin_layer M5
set floorplan_pin_size {0.024 0.3}
set floorplan_pin_span 0.8
set floorplan_pin_pitch_max 0.96
set floorplan_top_layer M5
set floorplan_root_gate *u_gate_root*

# Power grid
set pdn_strap_width 0.12
set pdn_strap_spacing 0.072
set pdn_strap_pitch 5.4
set pdn_strap_offset 1.0

# Placement
set place_density 0.65
set place_route_estimate 1
set port_buffer BUFx4_ASAP7_75t_L
set place_setup_margin 0

# Clock tree
set cts_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_gate_from ICGx1_ASAP7_75t_R
set cts_gate_to ICGx2_ASAP7_75t_L
set cts_cluster_size 30
set cts_cluster_diameter 60
# Setup is repaired to 10 ps at the tree and 15 ps in the ECO, a margin that survives a
# rebuild (release 1.0 ended at +0.7 and +2.5 ps at SS from a 5 ps ECO margin, with
# 1.6% SLVT cells of the 25% allowed).
set cts_setup_margin 10
set cts_hold_margin 15

# Routing
set route_adjust_m2 0.5
set route_adjust_upper 0.25
set route_end_iteration 64

# Scan
set scan_chains {{0 clk_trig} {1 clk_trig}}

# ECO on the routed database
# Clock slew: sign-off bars 60 ps at the typical corner. In run r9 the worst clock pin
# read 63.7 ps there and 79.3 ps at the slow corner (ratio 1.25), so drivers of clock
# pins over 72 ps at the slow corner are upsized.
set eco_clock_slew_bar_ps 72
set eco_clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_setup_margin 15
set eco_hold_margin 15
set eco_max_passes 10
