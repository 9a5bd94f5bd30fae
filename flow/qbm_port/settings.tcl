# qbm_port flow settings

set design_name qbm_port
set sdc_file constraints/qbm_port.sdc
set macro_names {}

# Floorplan. The growth allowance is the growth from the scan netlist to the
# routed partition, measured on route-port-1 (4,791.1 to 5,672.4 um2).
set die_height 56.16
set edge_margin 0.27
set target_utilization 0.58
set growth_allowance 0.18
set width_grid 0.54
set plan_width 130.0
set tap_distance 25
set pin_layer M4
set west_pin_patterns {rx_*}
set east_pin_patterns {word_* credit adm_* buf_low spill_low stat_* clk_core clk_half rst_core_n test_mode scan_en scan_in* scan_out*}

# power grid
set supply_pin_layer M5
set supply_strap_pitch 10.8
set supply_top_layer M5

# Keep-out beside each strap pair, in um (see port_pdn.tcl). With the straps'
# 0.312 um, it takes 0.512 um of every 10.8, 4.7% of the rows.
set strap_keepout 0.10

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 5
set scan_chain_limit 2000
set scan_excluded {}
set scan_group_span 4.0
set scan_port_side east

# Placement. The global placer packs the cells to the target density and
# leaves the rest empty, so the density is set just above the placed
# utilization of about 50% to spread them over the outline, which the strap
# keep-out raises to about 52.5% of the rows left. The cells of
# u_admission get one site of padding on each side, which only legalization
# reads, since their pins are the densest of the partition.
set placement_padding {u_admission/* 1 1}
set place_modes {-timing_driven -routability_driven}
set place_density 0.56
set place_utilization_limit 0.70
set max_fanout 24
set place_max_displacement {27 27}

# Clock tree. Clock wires are estimated on M5, which carries them. The
# platform's figure of 51 ohm/um fits M2, and M5 has 19.
set clock_wire_layer M5
set clock_routing_layers M4-M5

# BUFx16f is 5 to 10 ps faster a stage than BUFx12 at the tree's loads of 5
# to 50 fF. The gates are LVT, and ICGx4 where a gate drives its tree's
# first branches (cts-port-10).
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_drive_cell ICGx4_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10

# Order the scan chains leaf by leaf on the built tree (scan_reorder.tcl).
# In route-port-5 this cut the hold buffers from 4,914 to 2,156, and global
# route's pass after repair then did not end, at the strap column that the
# keep-out now clears.
set scan_leaf_order 1

# Stand the delay buffers 1.08 um apart down a column, and route the gated
# branches of at most 64 registers without the tree's wide spacing.
set clock_delay_step 1.08
set clock_rule_max_sinks 64

# timing repair
set setup_margin 10
set hold_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M5

# Take 45% of M2 out of the global router's capacity. The cells' pins sit
# under M2, and with all of it counted the guides asked for more M2 than the
# pins leave, most of all over u_admission. The detailed router then left
# 5,863 markers after six iterations, 45% of them on M2. The demand moves to
# M4, the other horizontal layer.
set route_layer_adjustments {M2 0.45}

# Bound the detailed router at ten iterations. It stops earlier once no
# marker is left, and the markers that remain are counted in the stage's
# report. The first iterations take 18 to 25 minutes each on 8 threads here.
set route_end_iteration 10

# Timing ECO after routing, in three rounds. Round 1 repairs with the
# routed parasitics and the usual margin, but after its reroute in the
# crowded u_admission region 257 endpoints still missed setup at SS in func
# (worst -35.8 ps), so round 2 repairs with 25 ps of margin. Its route left
# -0.4 ps on one clock gate enable (route-port-11), which round 3 repairs
# with the same margin (+4.8 ps, route-port-13).
set eco_setup_margins {10 25 25}
