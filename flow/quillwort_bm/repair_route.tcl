# quillwort_bm repair and routing settings

# Timing repair after the tree: hold at FF only. Setup repair works on the
# worst endpoint first, which is an ingress path that misses by its logic
# and wire in one cycle. On the tree of cts-top-9 it made no step in 7
# minutes at u_ingress/u_arbiter/bank_wr_en[6] (-394.3 ps), as it made none
# in 20 minutes in repair-top-1, so it is left out until the new ingress.
set setup_margin 10
set hold_margin 10
set repair_checks {hold}
set repair_setup_options {-repair_tns 0}
set repair_hold_options {}

# routing

# Take 45% of M2 out of the global router's capacity, as in the partition,
# where the guides otherwise asked for more M2 than the cells' pins leave.
set route_layer_adjustments {M2 0.45}
