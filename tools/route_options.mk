# Options of the router's own repair, for the hold repair before and after routing

# At a hold margin of 0 the router's repair still pads endpoints that meet hold
# narrowly, up to about 8 ps. Just below 0 it leaves them alone only while no
# endpoint misses: a single miss starts a repair that pads them to about 6 ps.
ROUTE_HOLD_MARGIN = -0.1

# On the global routes: repair only the endpoints that miss, and aim 0.5 ps
# past the margin. After the tree the padding stays, because it covers the
# change from the placement's wire estimate to the global routes.
ROUTE_HOLD_GRT_ARGS = -hold_missed_only -hold_beyond 0.5

# After routing: repair only the endpoints under the margin, and aim 0.5 ps
# past it (the router's default is about 3 ps).
ROUTE_HOLD_ECO_ARGS = -hold_missed_only -hold_beyond 0.5
