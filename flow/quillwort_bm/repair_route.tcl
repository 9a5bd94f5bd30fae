# quillwort_bm repair and routing settings

# Timing repair after the tree: hold at FF only. Setup repair works on the
# worst endpoint first, which is an ingress path that misses by its logic
# and wire in one cycle. On the tree of cts-top-9 it made no step in 7
# minutes at u_ingress/u_arbiter/bank_wr_en[6] (-394.3 ps), as it made none
# in 20 minutes in repair-top-1, so it is left out until the new ingress.
set setup_margin 10
set hold_margin 10

# Order the scan chains leaf by leaf before repair. On the tree of cts-top-16
# this cut the steps between clock leaves from 28,933 to 8,986 and the
# chains' length from 246 to 166 mm.
set scan_leaf_order 1
set repair_checks {hold}
set repair_setup_options {-repair_tns 0}

# Bound the hold buffers at 8% of the instances (about 18,000) and the
# passes. The repair stops with RSZ-0060 at the bound, which fails the
# step. At 3% it stopped there after 7,133 buffers on the tree of
# cts-top-16, with 18,404 endpoints inside the margin at its start.
set repair_hold_options {-max_buffer_percent 8 -max_passes 4}

# hold paths read by clock pair before and after the repair
set hold_group_paths 25000

# routing

# Take 45% of M2 out of the global router's capacity, as in the partition,
# where the guides otherwise asked for more M2 than the cells' pins leave.
set route_layer_adjustments {M2 0.45}
