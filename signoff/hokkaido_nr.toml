# Hokkaido-NR flat block at 8 columns, 1.35 GHz speed grade (engine clock 740.7 ps)

include = ["signoff/hokkaido_nr.limits.toml", "signoff/hokkaido_nr.common.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/hokkaido_nr.func.sdc"]
vars = { CLK_PERIOD_PS = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/hokkaido_nr.shift.sdc"]
vars = { CLK_PERIOD_PS = "740.7" }
