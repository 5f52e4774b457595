# Hokkaido-NR flat block at 8 columns, 1.5 GHz speed grade (engine clock 666.7 ps)
# The same layout as the 1.35 GHz grade, judged at the faster engine clock.

include = ["signoff/hokkaido_nr_1g5.limits.toml", "signoff/hokkaido_nr.common.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/hokkaido_nr.func.sdc"]
vars = { CLK_PERIOD_PS = "666.7" }

[[mode]]
name = "shift"
sdc = ["constraints/hokkaido_nr.shift.sdc"]
vars = { CLK_PERIOD_PS = "666.7" }

# The bench runs at the design's first clock period (740.7 ps) unless a run gives its own, and the workload must run
# at this grade's period, so its run gets the period ahead of the bench's.
[power]
workload = "test=workload,seed=1 +period_ns=0.6667"
