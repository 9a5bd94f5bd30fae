# quillwort_bm flow settings

set design_name quillwort_bm
set sdc_file constraints/quillwort_bm.sdc
set macro_names {fakeram_256x128 fakeregfile_128x64}

# floorplan
set die_height 570.0
set band_height 25.0
set strip_width 6.0
set channel_limit 10.0
set port_count 8
set macro_halo 2.0
set width_grid 0.54
set target_utilization 0.58
set growth_allowance 0.10

# The spine and the east zone are sized from the cells of these units. The
# bands have a fixed height and are only reported.
set spine_units {u_ingress u_link u_apb_bridge u_clock_gen u_cg_spine u_cg_port*}
set east_units {u_dequeue}
set north_units {u_estimator u_apb u_adm_broadcast u_cg_north}
set south_units {u_spill u_cg_south}
set east_min_width 10.0

# A logic channel holds six banks' input registers and write muxes and about
# five hold buffers on each macro input, some 1,700 um2 or 6 um of rows over
# the field. The rest of its 18 um reaches the 270 pins on each macro edge.
# The back channel is the two halos and a few rows for read-data repeaters.
set bank_columns 4
set bank_rows 6
set bank_channel 18.0
set back_channel 8.0

set tap_distance 25
set port_buffer BUFx4_ASAP7_75t_L
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pin_patterns {port* clk_half_out clk_core rst_core_n}
set east_pin_patterns {deq_*}
set south_pin_patterns {spill_* clk_qtr_out thru_out*}
set north_pin_patterns {apb_* pclk rst_apb_n clk_thru scan_en test_mode scan_in* scan_out* thru_in*}

# power grid
set supply_top_layer M9

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 32
set scan_port_bits {40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63 64 65 66 67 68 69 70 71}
set scan_domain_bits {pclk 50 clk_thru 51}
set scan_chain_limit 2000
set scan_excluded {*_sync/stage1* *_sync/sync_out*}
set scan_group_span 4.0
set scan_port_side west

# placement
set place_modes {-timing_driven}
set place_density 0.66
set place_utilization_limit 0.70
set max_fanout 24
set place_max_displacement {110 110}

# Put a repeater on every wire over 150 um. Without it the reset trees of
# the clock groups and the enables from the clock generator had single wires
# of about 390 ps.
set place_design_options {-max_wire_length 150}

# Repair only the worst endpoint at each step. Some 11,000 endpoints fail at
# placement, most of them by logic depth in the ingress and the estimator,
# and a full repair ran 30 minutes for 1,200 moves where this one takes 8.
set place_repair_options {-repair_tns 0}

# Clock tree. Clock nets route on M5 and M6 and are estimated with M5's
# figures, since the platform's 51 ohm/um fits M2. The horizontal runs on M6
# have 12 ohm/um, so the estimate of the east-west trunk is pessimistic.
set clock_wire_layer M5
set clock_routing_layers M5-M6
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tap_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 5
set sram_clock_pins {clk wclk rclk}

# The placer spreads the estimator and the spill gearbox far outside their
# bands (register centres near (184, 233) and (336, 360) um at placement),
# and a tree from the band to them had over 1 ns of insertion. These groups
# are moved to the centre of their registers before the trunk is built.
set clock_moved_groups {u_cg_north u_cg_south}

# Trunk of clk_core from its root buffer beside the pin: each node is a
# buffer of the given cell at a point (um), driven by its parent. The root
# drives two hubs at the spine's west edge, one for the partition columns
# beside the stack and one for the spine, the bank field and the clock
# generator, whose branches keep clear of the register files and the bank
# halos. The wires are estimated at 19 ohm/um, so a node drives no more
# than about 150 um of wire.
set clock_trunk {
  hub_ports      root           174.0 285.0 BUFx24_ASAP7_75t_L
  hub_east       root           176.0 287.0 BUFx24_ASAP7_75t_L
  column_north   hub_ports      174.0 430.0 BUFx16f_ASAP7_75t_L
  column_south   hub_ports      174.0 140.0 BUFx16f_ASAP7_75t_L
  east           hub_east       214.0 285.0 BUFx16f_ASAP7_75t_L
  field          east           309.0 292.0 BUFx12_ASAP7_75t_L
  fall_1         hub_east       215.0 175.0 BUFx16f_ASAP7_75t_L
  fall_2         fall_1         246.0  75.0 BUFx12_ASAP7_75t_L
}

# Taps of the clock groups and the clock generator, each a buffer at the
# middle of its flops and gates and driven by a trunk node.
set clock_taps {
  fwd_half       root           {u_cg_fwd/g_half* u_cg_fwd/rst*}
  fwd_qtr        fall_2         {u_cg_fwd/g_qtr*}
  port0          column_south   {u_cg_port0/*}
  port1          column_south   {u_cg_port1/*}
  port2          column_south   {u_cg_port2/*}
  port3          column_south   {u_cg_port3/*}
  port4          column_north   {u_cg_port4/*}
  port5          column_north   {u_cg_port5/*}
  port6          column_north   {u_cg_port6/*}
  port7          column_north   {u_cg_port7/*}
  spine          east           {u_cg_spine/*}
  bank           field          {u_cg_bank/*}
  north          hub_east       {u_cg_north/*}
  south          field          {u_cg_south/*}
  generator      fall_2         {u_clock_gen/*}
}

# The partition taps, the spine tap and the forwarded half clock's tap are
# matched at their gates, since the partitions' clock and the top's port
# registers hang from them. The bank and band groups have shallower local
# trees than the spine, so each is matched at its registers to the spine's
# registers instead, and one with a longer branch keeps its later arrival.
# The clock generator and the quarter clock's forwarding flops are not padded.
set clock_matched_taps {fwd_half port0 port1 port2 port3 port4 port5 port6 port7 spine}
set clock_register_taps {bank north south}

# Mean insertion of the partition's registers below its clock pins at SS
# (cts-port-2: clk_core 325.3 ps, clk_half 333.2 ps). The partition is read
# as its abstract here, so its pins are padded by this figure when the
# forwarded half clock is matched to the port registers.
set partition_clock_insertion 333.0

# Timing repair after the tree. Setup is repaired at the worst endpoint
# alone, as at placement, since some 8,000 endpoints fail by logic depth.
# Both timing repairs are left out for now: setup repair made no step in 20
# minutes on its first endpoint, a clock gate enable in u_estimator, and
# hold at FF misses by -436.9 ns in total, most of it from the group flops
# on the trunk to registers 500 ps down the local trees. The stage then
# repairs slew, capacitance and long wires alone.
set setup_margin 10
set hold_margin 10
set repair_checks {}
set repair_setup_options {-repair_tns 0}
set repair_hold_options {}

# routing
set min_routing_layer M2
set max_routing_layer M7

# Take 45% of M2 out of the global router's capacity, as in the partition,
# where the guides otherwise asked for more M2 than the cells' pins leave.
set route_layer_adjustments {M2 0.45}
