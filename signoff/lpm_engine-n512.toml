include = ["signoff/lpm_engine-n512.limits.toml", "signoff/lpm_engine-n512.sources.toml", "signoff/lpm_engine-n512.common.toml",
  "signoff/lpm_engine.ceiling.toml"]
design = "designs/lpm_engine-n512.json"

[files]
synth = "build/lpm_engine_n512/1_synth.v"
def = "build/lpm_engine_n512/7_finish.def"
gds = "build/lpm_engine_n512/7_finish.gds"

# The half-depth part: core_clk at 1.125 GHz (888.8 ps) in function mode.
[[mode]]
name = "func"
sdc = ["constraints/lpm_engine.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_engine.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

# Each slice copy counts with the power of the half-depth slice's own run.
[[macro]]
name = "lpm_slice_n512"
report = "build/signoff/lpm_slice-n512/report.json"
lef = "build/lpm_slice_n512/views/lpm_slice_n512.lef"
gds = "build/lpm_slice_n512/7_finish.gds"
lib = { slow = "build/lpm_slice_n512/views/lpm_slice_n512_slow.lib", typical = "build/lpm_slice_n512/views/lpm_slice_n512_typical.lib", fast = "build/lpm_slice_n512/views/lpm_slice_n512_fast.lib" }
