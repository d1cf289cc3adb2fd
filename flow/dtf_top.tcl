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

# Cells for placement and repair
# The resizer may take SLVT cells on critical paths, within the 25% share.
set cell_vts {L R SL}
set resize_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
set floorplan_utilization 0.50
set floorplan_margin 2.16
set floorplan_channel 4.0
set floorplan_halo 2.0
set floorplan_sram_gap 1.08
set floorplan_west_logic 24.0
set floorplan_east_logic 12.0
set floorplan_east_fence {u_result_out/fifo* u_result_out/popped_total* u_result_out/rst_local_n*}
set floorplan_east_spill 3.0
set floorplan_spine_min 12.0
set floorplan_pin_layer M5
set floorplan_side_pin_layer M4
set floorplan_pin_size {0.024 0.3}
set floorplan_side_pin_size {0.3 0.024}
set floorplan_pin_pitch 0.384
set floorplan_top_layer M7

# Power grid
# The SRAMs' M4 supply pins reach the grid only through the M5 straps that cross them,
# and those reach M6 only where the two cross. At pitches of 5.4 um on M5 and 10.8 um on
# M6 and M7 the SRAM column dropped 5.9% on VSS and 2.4% on VDD (run r11), so the pitches
# are halved.
# With those pitches the tiles still read 4.5% on VDD (run r16). The drop analysis draws
# each tile's current from the middle of each of its M5 pins, so the path that counts is
# M7 down to M6, and along the tile's 0.12 um M5 straps from the nearest M6 crossing to
# that middle. On the r16 grid, with the M5 resistance set to nothing the worst drop fell
# from 14.4 to 1.9 mV, and with M6 and M7 set to nothing to 6.4 mV. So M6 and M7 need
# about twice the metal of r16 and crossings closer together. Run r17 widened them to
# 0.608 um at 2.7 um (0.83% on VDD, 1.03% on VSS in an analysis of the grid alone), but
# the kit has wide power vias between M5, M6 and M7 only for 0.288 um straps: a V5 or V6
# must span its upper strap's width (V5.M6.AUX.2, V6.M7.AUX.2), and a stand-alone grid of
# 0.608 um straps read 18 and 49 such errors where the same grid of 0.288 um straps read
# none. The straps therefore keep 0.288 um and halve their pitch to 1.35 um: the same
# share of each layer as 0.608 um at 2.7 um (43%), and an M6 crossing within 0.68 um of
# any point of a tile's M5 straps. M6 and M7 carry 24 and 1.3 mm of signal wire at the
# top (r16), a few percent of what the remaining tracks hold.
set pdn_strap_width 0.12
set pdn_strap_spacing 0.072
set pdn_strap_pitch 2.7
set pdn_strap_offset 1.0
set pdn_upper_width 0.288
set pdn_upper_spacing 0.096
set pdn_upper_pitch 1.35
set pdn_upper_offset 2.0
set pdn_upper_cut_pitch {0.08 0.08}

# Placement
set place_density 0.60
set place_route_estimate 1
set port_buffer BUFx4_ASAP7_75t_L
set place_setup_margin 0

# Clock tree
set cts_wire_layer M7
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_gate_from ICGx1_ASAP7_75t_R
set cts_gate_to ICGx2_ASAP7_75t_L
set cts_cluster_size 30
set cts_cluster_diameter 60
# Buffer the tree's long wires every 60 um. The few ungated registers spread from the
# SRAMs to the result port, and one leaf net of the regs tree reached 185 ps of slew
# across the die (run r10).
set cts_buffer_distance 60
# Designed trunk (flow/cts_trunk.tcl): repeaters every 150 um from the pin along the
# west end and the spine to the hub, then an H-tree to one tap a tile column. Delay
# cells, with their delay at SS, balance the top's subtrees against the tiles.
set cts_trunk_buffer BUFx16f_ASAP7_75t_L
set cts_trunk_segment 150.0
set cts_delay_cells {HB4xp67_ASAP7_75t_L 65.0 BUFx2_ASAP7_75t_L 25.0}
set cts_setup_margin 0
set cts_hold_margin 15

# Routing
# The router takes the clock layers only for nets that drive no register, so the trunk,
# the taps and the tree's upper levels go on M6 and M7 and the leaves stay low.
set route_clock_layers M6-M7
set route_adjust_m2 0.5
set route_adjust_upper 0.25
set route_end_iteration 64

# Global route repairs setup as well as hold
set grt_repair_setup 1

# Scan
set scan_chains {{16 clk_trig} {17 clk_cfg}}

# ECO on the routed database
# Clock slew: sign-off bars 60 ps at the typical corner, about 72 ps at the slow one.
# Hold repair keeps 10 ps, since res_ready meets both its setup and its hold budget at
# the output FIFO.
set eco_clock_slew_bar_ps 72
set eco_clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_setup_margin 15
set eco_hold_margin 10
set eco_max_passes 10
# Far loads: the keeper's select nets, 54 mux inputs over 70 um on one BUFx24, kept
# 377 ps of slew at their far pins (limit 320 ps at SS) through three rounds of slew
# repair (run r16). A net with a pin over 288 ps (the limit less the 10% margin of the
# slew repair) and at least 8 loads gets a BUFx6f for each 25 um square of loads beyond
# 15 um of its driver.
set eco_split_slew_bar_ps 288
set eco_split_min_loads 8
set eco_split_radius 15
set eco_split_span 25
set eco_split_buffer BUFx6f_ASAP7_75t_L
