# Top settings

set design dtf_top
set macros {fakeram_256x64 fakeram7_128x64}
set blocks {dtf_tile}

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
set floorplan_utilization 0.50
set floorplan_margin 2.16
set floorplan_channel 4.0
set floorplan_halo 2.0
set floorplan_sram_gap 1.08
set floorplan_west_logic 24.0
set floorplan_east_logic 12.0
set floorplan_spine_min 12.0
set floorplan_pin_layer M5
set floorplan_side_pin_layer M4
set floorplan_pin_size {0.024 0.3}
set floorplan_side_pin_size {0.3 0.024}
set floorplan_pin_pitch 0.384
set floorplan_top_layer M7

# Power grid
set pdn_strap_width 0.12
set pdn_strap_spacing 0.072
set pdn_strap_pitch 5.4
set pdn_strap_offset 1.0
set pdn_upper_width 0.288
set pdn_upper_spacing 0.096
set pdn_upper_pitch 10.8
set pdn_upper_offset 2.0
set pdn_upper_cut_pitch {0.08 0.08}

# Placement
set place_density 0.60
set place_route_estimate 1
