include = ["signoff/lpm_slice-n512.limits.toml", "signoff/lpm_slice-n512.common.toml", "signoff/lpm_slice.virus.toml"]
design = "designs/lpm_slice-n512.json"

# The half-depth part: core_clk at 1.125 GHz (888.8 ps) in function mode.
[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_n512.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_n512.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }
