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
