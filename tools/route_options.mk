# Options of the router's own repair, for the hold repair before and after routing

# At a hold margin of 0 the router's repair still pads endpoints that meet hold
# narrowly, up to about 8 ps; just below 0 it mends only the misses.
ROUTE_HOLD_MARGIN = -0.1

# After routing: repair only the endpoints under the margin, and aim 0.5 ps
# past it (the router's default is about 3 ps).
ROUTE_HOLD_ECO_ARGS = -hold_missed_only -hold_beyond 0.5
