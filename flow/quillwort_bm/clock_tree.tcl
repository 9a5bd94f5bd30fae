# quillwort_bm clock tree settings

# Clock tree. Clock nets route on M6 and M7, which the partitions leave
# free, and are estimated with M6's figures (11.9 ohm/um, 0.176 fF/um).
# M7 has 12.5 ohm/um and 0.147 fF/um, and M5, used before, 19.3 ohm/um.
# This overrides the level's M5 estimate for every clock net.
set clock_routing_layers M6-M7
set clock_wire_layer M6
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tap_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_drive_buffer BUFx16f_ASAP7_75t_L
set clock_balance_tolerance 5
set sram_clock_pins {clk wclk rclk}

# The placer spreads the estimator and the spill gearbox far outside their
# bands (register centres near (184, 233) and (336, 360) um at placement),
# and a tree from the band to them had over 1 ns of insertion. These groups
# are moved to the centre of their registers after global placement, before
# their nets are buffered, and once more before the trunk is built.
set clock_moved_groups {u_cg_north u_cg_south}

# The logic of these groups is drawn to their fixed flops and gates after
# global placement.
set clock_local_groups {u_cg_fwd}

# Trunk of clk_core from its root buffer beside the pin: each node is a
# buffer of the given cell at a point, driven by its parent (pin for the
# clk_core pin's own net). The x of a node counts from the spine's west
# edge and its y from the die's south edge, in um. The root drives two hubs
# at the spine's west edge, one for the partition columns beside the stack
# and one for the spine, the bank field and the clock generator, whose
# branches keep clear of the register files and the bank halos. A second
# root runs up and down the west strip to the west ends of the bands, where
# the placer left estimator registers. The nodes with several long branches
# are BUFx24. Each column stands at the middle of its four partition gates.
# The field node stands at the west edge of the east logic channel, the
# rows nearest the middle of the field, since the back channel has none,
# and drives the bank taps itself.
set clock_trunk {
  hub_ports       root             4.4 285.0 BUFx24_ASAP7_75t_L
  hub_east        root             6.4 287.0 BUFx24_ASAP7_75t_L
  column_north    hub_ports        4.4 430.0 BUFx16f_ASAP7_75t_L
  column_south    hub_ports        4.4 165.0 BUFx16f_ASAP7_75t_L
  spine_north     hub_east        40.0 420.0 BUFx24_ASAP7_75t_L
  spine_south     hub_east        40.0 150.0 BUFx24_ASAP7_75t_L
  field           hub_east       164.0 292.0 BUFx24_ASAP7_75t_L
  fall            spine_south     83.4  75.0 BUFx12_ASAP7_75t_L
  band_south      spine_south      0.0  14.0 BUFx16f_ASAP7_75t_L
  band_north      spine_north      0.0 556.0 BUFx16f_ASAP7_75t_L
  strip_root      pin           -178.5 300.0 BUFx24_ASAP7_75t_L
  strip_north     strip_root    -178.5 425.0 BUFx16f_ASAP7_75t_L
  strip_north_end strip_north   -178.5 550.0 BUFx16f_ASAP7_75t_L
  band_north_west strip_north_end -100.0 556.0 BUFx16f_ASAP7_75t_L
  strip_south     strip_root    -178.5 160.0 BUFx16f_ASAP7_75t_L
  strip_south_end strip_south   -178.5  20.0 BUFx16f_ASAP7_75t_L
  band_south_west strip_south_end -100.0 14.0 BUFx16f_ASAP7_75t_L
}

# Taps of the clock groups and the clock generator, each a buffer at the
# middle of its gates and driven by a trunk node. The flops of each group
# get a late tap of their own from the same node.
set clock_taps {
  fwd_half       root           {u_cg_fwd/g_half* u_cg_fwd/rst*}
  fwd_qtr        fall           {u_cg_fwd/g_qtr*}
  port0          column_south   {u_cg_port0/*}
  port1          column_south   {u_cg_port1/*}
  port2          column_south   {u_cg_port2/*}
  port3          column_south   {u_cg_port3/*}
  port4          column_north   {u_cg_port4/*}
  port5          column_north   {u_cg_port5/*}
  port6          column_north   {u_cg_port6/*}
  port7          column_north   {u_cg_port7/*}
  spine          hub_east       {u_cg_spine/*}
  bank           field          {u_cg_bank/*}
  north          hub_east       {u_cg_north/*}
  south          field          {u_cg_south/*}
  generator      hub_east       {u_clock_gen/*}
}

# Synthesized gates are split into copies along the longer side of their
# loads, one for every 40 um, each with 8 loads or more.
set clock_gate_span 40.0
set clock_gate_min_loads 8

# Gates split into copies near their loads: a name for the copies, the
# gate, the number of copies and the trunk nodes that may feed them (the
# nearest is taken). The spine's core gate drives 725 gates and about
# 2,100 flops over the whole height. The placer spread the registers of the
# estimator and the spill gearbox over most of the die, with some in the
# corners of the bands, which the band nodes reach.
set clock_split_passes 10
set clock_gate_splits {
  spine          u_cg_spine/g_core.u_gate_core/u_icg   8 {spine_south hub_east spine_north}
  spine_half     u_cg_spine/g_half.u_gate_half/u_icg   3 {spine_south hub_east spine_north}
  north_core     u_cg_north/g_core.u_gate_core/u_icg   4 {spine_south hub_east spine_north band_south band_south_west band_north band_north_west field strip_south_end strip_north_end}
  north_qtr      u_cg_north/g_qtr.u_gate_qtr/u_icg     4 {spine_south hub_east spine_north band_south band_south_west band_north band_north_west field strip_south_end strip_north_end}
  south_core     u_cg_south/g_core.u_gate_core/u_icg   3 {spine_south hub_east spine_north band_south band_south_west band_north band_north_west field strip_south_end strip_north_end}
  south_qtr      u_cg_south/g_qtr.u_gate_qtr/u_icg     3 {spine_south hub_east spine_north band_south band_south_west band_north band_north_west field strip_south_end strip_north_end}
  bank           u_cg_bank/g_core.u_gate_core/u_icg    4 {field}
}

# The tree builder takes the synthesized gates below a group's gate as
# macros and clusters four to a buffer by default. Clusters of eight
# changed the bank trees by less than 10 ps (cts-top-14), and clusters of
# 16 stopped the tree builder with an assertion (cts-top-13).
set clock_tree_options {-macro_clustering_size 8}

# The partition taps and the forwarded half clock's tap are matched at their
# gates, since the partitions' clock hangs from them. Every other tap with
# registers below it is padded at its registers to the partitions' registers
# after the local trees are built, with its latest register kept below the
# limit. The quarter clock's forwarding gate is matched at its pin.
set clock_matched_taps {fwd_half port0 port1 port2 port3 port4 port5 port6 port7}
set clock_unpadded_taps {fwd_qtr}

# The partition gates hang on their column without a tap buffer. Its BUFx12
# cost 27 to 45 ps on the way to the partition pins (cts-top-18), and the
# partitions have needed no pad since the trunk's target was fixed
# (cts-top-21). A pad, if one is needed, goes ahead of each gate.
set clock_direct_taps {port0 port1 port2 port3 port4 port5 port6 port7}

# The cap is 900 ps, not 700, while the partition's insertion is 359 ps.
# The partitions' registers are then at about 684 ps (cts-top-24), and a
# cap of 700 ps would hold the spine's groups, whose latest registers are
# 31 to 64 ps after their mean, below them. Held at 700 ps (cts-top-15),
# the spine's groups clocked 100 ps before the bank's, and 13,711 endpoints
# missed hold at FF, most from the ingress into the banks' write slots.
set clock_register_limit 900.0

# Delay of one BUFx4 pad at SS, driving the next pad or a tap, as measured
# on the trees of cts-top-9 and cts-top-11. The trunk's first round of
# padding takes it too. The balance step pads once from the arrivals that
# it reads on loading, since the timer read some arrivals up to 500 ps off
# after the netlist had been edited in the same session.
set clock_pad_delay 25.5

# Mean insertion of the partition's registers below its clock pins at SS,
# from the routed partition of route-port-4 with its extracted parasitics
# (clk_half 359.1 ps over 7,664 registers, clk_core 366.5 ps over 180, with
# the partition SDC's BUFx4 driving the pins). The timing view gives only
# the range of its tree, so the top's registers and the forwarded half
# clock are matched to the partition's clock pins plus this figure. The
# budget plans 280 ps, and the balance step was also run at 280 ps
# (cts-top-25).
set partition_clock_insertion 359.0
