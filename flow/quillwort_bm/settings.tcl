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
# The spine is sized at this utilization of its rows, before the growth
# allowance. At 0.58 its middle bands were 59 to 64% full after hold repair
# and held a fifth of the router's markers (groute-top-15, route-top-9).
set target_utilization 0.52
set growth_allowance 0.10

# The spine and the east zone are sized from the cells of these units. The
# bands have a fixed height and are only reported.
set spine_units {u_ingress u_link u_apb_bridge u_clock_gen u_cg_spine u_cg_port*}
set east_units {u_dequeue}
set north_units {u_estimator u_apb u_adm_broadcast u_cg_north}
set south_units {u_spill u_cg_south}
set east_min_width 10.0

# A logic channel holds six banks with their write slots, about 3,700 um2
# placed, the east one also most of the dequeue (1,900 um2), and the hold
# buffers on the macro inputs. At 18 um the west channel's rows were 72%
# full, and every odd bank put some 700 cells in the back channel behind
# its macros (place-top-24). At 30 um a channel has 14,973 um2 of rows,
# the band rows included, and after hold repair the bank pairs' four
# middle bands of 71.25 um were 56 to 78% full, with the ingress's write
# path and the spill unit beside the banks' slots (groute-top-15). The
# router's markers lay mostly there, on M2 to M4 (route-top-9), where the
# partition routes clean at 56%. At 40 um they were 44 to 74% full
# (groute-top-16), since the west channel also took the spill unit.
set bank_columns 4
set bank_rows 6
set bank_channel 40.0

# The write words and addresses that every bank's slots take are split into
# one net for each channel.
set field_split_nets {issue_data* issue_addr*}
set field_buffer BUFx4_ASAP7_75t_L

# The back channel is the two halos alone and has no rows, so that no bank
# logic is placed behind its macros.
set back_channel 4.0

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

# Spread the cells where the router's estimate crowds them, as in the
# partition. On the wider channels of place-top-25 and place-top-26 it
# found nothing to spread.
#
# The density target is set for the cells that come after global placement.
# At 0.66, with the placer stopping at 10% overflow, the channels' middle
# bands held 80 to 82% of their rows after placement and 88 to 92% after
# repair (place-top-27, groute-top-7), and the router's first iteration left
# 367,196 markers (route-top-7). At 0.50 and 5% overflow the worst band was
# 56.5% in the spine and 69.8% in the west channel after placement
# (place-top-29).
set place_modes {-timing_driven -routability_driven -overflow 0.05}

# The plan puts the spill gearbox in the south band, and the APB and the
# delay estimator in the north band, but at density 0.50 the global placer
# spreads them over the die (groute-top-8). place_fences names units that
# band_fence.tcl puts in their band after global placement, before the rest
# is placed again. No unit is fenced: with the north and south units fenced
# global route overflowed by 378,270 in the north band, 25 um high
# (groute-top-10), and with the south units alone by 14,913 in the south
# band under the west bank pair, where the fence left the spill gearbox at
# the x of its first placement (groute-top-11); without a fence it ends
# with none (groute-top-9).
set place_fences {}

# Keep the global placer out of the west strip, which holds only the port
# buffers, the forwarded clocks' gates and taps. Open, it took 4,974 cells
# of u_estimator and their clock nets, whose wires to the rest crowd the
# strip's edge and the partitions' channels: 2,547 gcells over capacity
# after global route, 132 of them at x 0 to 10 um (groute-top-15). The
# boxes are x0 y0 x1 y1 in um from the die's origin, and apply only to the
# global placement; the cells already placed inside are held there.
set place_keepouts [list [list 0.0 0.0 $strip_width $die_height]]
set place_density 0.50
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

# Clock nets are estimated with M5's figures until the tree is built, since
# the platform's 51 ohm/um fits M2. The tree's settings move them to M6.
set clock_wire_layer M5

# routing layers
set min_routing_layer M2
set max_routing_layer M7

# The tree, repair and routing settings are kept in a file of their own, so
# that changing them leaves the placed database current.
source [file join [file dirname [info script]] back_end.tcl]
