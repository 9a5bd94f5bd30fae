# quillwort_bm clock tree settings

# Clock tree. Clock nets route on M5 and M6. The horizontal runs on M6 have
# 12 ohm/um, so their estimate at M5's figures is pessimistic.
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
# buffer of the given cell at a point, driven by its parent. The x of a node
# counts from the spine's west edge and its y from the die's south edge, in
# um. The root drives two hubs at the spine's west edge, one for the
# partition columns beside the stack and one for the spine, the bank field
# and the clock generator, whose branches keep clear of the register files
# and the bank halos. The wires are estimated at 19 ohm/um, so a node drives
# no more than about 150 um of wire.
set clock_trunk {
  hub_ports      root             4.4 285.0 BUFx24_ASAP7_75t_L
  hub_east       root             6.4 287.0 BUFx24_ASAP7_75t_L
  column_north   hub_ports        4.4 430.0 BUFx16f_ASAP7_75t_L
  column_south   hub_ports        4.4 140.0 BUFx16f_ASAP7_75t_L
  spine_north    hub_east        40.0 420.0 BUFx16f_ASAP7_75t_L
  spine_south    hub_east        40.0 150.0 BUFx16f_ASAP7_75t_L
  east           hub_east        44.4 285.0 BUFx16f_ASAP7_75t_L
  field          east           139.4 292.0 BUFx16f_ASAP7_75t_L
  field_north    field          139.4 400.0 BUFx12_ASAP7_75t_L
  field_south    field          139.4 180.0 BUFx12_ASAP7_75t_L
  fall_1         hub_east        45.4 175.0 BUFx16f_ASAP7_75t_L
  fall_2         fall_1          76.4  75.0 BUFx12_ASAP7_75t_L
}

# Taps of the clock groups and the clock generator, each a buffer at the
# middle of its gates and driven by a trunk node. The flops of each group
# get a late tap of their own from the same node.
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

# Gates split by height: a name for the slices, the gate, the number of
# slices and the trunk nodes that may feed them (the nearest is taken). The
# spine's core gate drives 711 gates and 7,126 flops over the whole height,
# where one tree was 8 levels deep and clocked its registers 490 ps after the
# gate. The estimator's registers lie along the spine too, and the bank
# group's over the height of the field.
set clock_gate_splits {
  spine          u_cg_spine/g_core.u_gate_core/u_icg   8 {spine_south east spine_north}
  north_core     u_cg_north/g_core.u_gate_core/u_icg   4 {spine_south east spine_north}
  north_qtr      u_cg_north/g_qtr.u_gate_qtr/u_icg     4 {spine_south east spine_north}
  bank           u_cg_bank/g_core.u_gate_core/u_icg    4 {field_south field field_north}
}

# The partition taps and the forwarded half clock's tap are matched at their
# gates, since the partitions' clock hangs from them. Every other tap with
# registers below it is padded at its registers to the partitions' registers
# after the local trees are built, with its latest register kept below the
# limit. The quarter clock's forwarding gate is matched at its pin.
set clock_matched_taps {fwd_half port0 port1 port2 port3 port4 port5 port6 port7}
set clock_unpadded_taps {fwd_qtr}
set clock_register_limit 700.0

# Mean insertion of the partition's registers below its clock pins at SS
# (cts-port-2: clk_core 325.3 ps, clk_half 333.2 ps). The partition is read
# as its abstract here, so its registers are taken as its clock pins plus
# this figure, both for the top's registers and for the forwarded half clock.
set partition_clock_insertion 333.0
