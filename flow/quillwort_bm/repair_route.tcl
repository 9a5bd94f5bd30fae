# quillwort_bm repair and routing settings

# Timing repair after the tree: setup at SS, then hold at FF. Setup repair
# was left out while the ingress missed by its logic (no step in 20 minutes
# in repair-top-1), which place-top-24 no longer does. The design step has
# no time limit of its own, and -max_iterations did not bound it: setup
# repair ran about 2,500 iterations in 25 minutes in repair-top-9.
set setup_margin 10
set hold_margin 10

# Order the scan chains leaf by leaf before repair. On the tree of cts-top-16
# this cut the steps between clock leaves from 28,933 to 8,986 and the
# chains' length from 246 to 166 mm.
set scan_leaf_order 1
set repair_checks {setup hold}
set repair_setup_options {-repair_tns 100 -max_iterations 1500 -verbose}

# A port buffer further than this from its pin is moved back to it before
# repair (um).
set port_buffer_reach 20.0

# Bound the hold buffers at 8% of the instances (about 18,000) and the
# passes. The repair stops with RSZ-0060 at the bound, which fails the
# step. At 3% it stopped there after 7,133 buffers on the tree of
# cts-top-16, with 18,404 endpoints inside the margin at its start.
set repair_hold_options {-max_buffer_percent 8 -max_passes 4}

# Run the hold repair again while it gains. One call puts at most one
# buffer on a path and then stops with RSZ-0064, whatever -max_passes says,
# which left -117.0 ps at FF where the spill unit's registers take data from
# the ingress across 173 ps of skew (groute-top-13). Three more calls took
# that to -10.8 ps for 11,588 more buffers (groute-top-14).
set hold_repair_rounds 6

# hold paths read by clock pair before and after the repair
set hold_group_paths 25000

# routing

# Take 45% of M2 out of the global router's capacity, as in the partition,
# where the guides otherwise asked for more M2 than the cells' pins leave.
set route_layer_adjustments {M2 0.45}

# Bound the global router's rounds against overflow and keep what is left,
# so that the top reaches detailed routing and its markers show where the
# overflow was. The congestion report names every gcell over capacity.
set route_congestion_iterations 10
set route_congestion_allowed 1

# Stop the detailed router early. Its iterations count from 0, so this
# ends it after the second. The top's first iteration took 1 h 51 min at 8
# threads and left 367,196 violations (route-top-7).
set route_end_iteration 1

# Keep the routed database with the nets that jumpers did not repair, for
# sign-off's antenna check to judge.
set antenna_violations_allowed 1
