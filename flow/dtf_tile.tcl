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
