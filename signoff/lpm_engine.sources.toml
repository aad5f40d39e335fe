# Copied from build/lpm_engine/power_sources.toml by make sources-engine
# Bump feed points of lpm_engine, written by flow/lpm_engine/pdn.tcl
[power.sources]
VDD = [
  ["M9", 27.172, 34.950],
  ["M9", 27.172, 134.950],
  ["M9", 27.172, 234.950],
  ["M9", 27.172, 334.950],
  ["M9", 77.172, 84.950],
  ["M9", 77.172, 184.950],
  ["M9", 77.172, 284.950],
  ["M9", 127.172, 34.950],
  ["M9", 127.172, 134.950],
  ["M9", 127.172, 234.950],
  ["M9", 127.172, 334.950],
  ["M9", 177.172, 84.950],
  ["M9", 177.172, 184.950],
  ["M9", 177.172, 284.950],
  ["M9", 227.172, 34.950],
  ["M9", 227.172, 134.950],
  ["M9", 227.172, 234.950],
  ["M9", 227.172, 334.950],
  ["M9", 277.172, 84.950],
  ["M9", 277.172, 184.950],
  ["M9", 277.172, 284.950],
  ["M9", 327.172, 34.950],
  ["M9", 327.172, 134.950],
  ["M9", 327.172, 234.950],
  ["M9", 327.172, 334.950],
  ["M9", 377.172, 84.950],
  ["M9", 377.172, 184.950],
  ["M9", 377.172, 284.950],
]
VSS = [
  ["M9", 33.572, 84.950],
  ["M9", 33.572, 184.950],
  ["M9", 33.572, 284.950],
  ["M9", 83.572, 34.950],
  ["M9", 83.572, 134.950],
  ["M9", 83.572, 234.950],
  ["M9", 83.572, 334.950],
  ["M9", 133.572, 84.950],
  ["M9", 133.572, 184.950],
  ["M9", 133.572, 284.950],
  ["M9", 183.572, 34.950],
  ["M9", 183.572, 134.950],
  ["M9", 183.572, 234.950],
  ["M9", 183.572, 334.950],
  ["M9", 233.572, 84.950],
  ["M9", 233.572, 184.950],
  ["M9", 233.572, 284.950],
  ["M9", 283.572, 34.950],
  ["M9", 283.572, 134.950],
  ["M9", 283.572, 234.950],
  ["M9", 283.572, 334.950],
  ["M9", 333.572, 84.950],
  ["M9", 333.572, 184.950],
  ["M9", 333.572, 284.950],
  ["M9", 383.572, 34.950],
  ["M9", 383.572, 134.950],
  ["M9", 383.572, 234.950],
  ["M9", 383.572, 334.950],
]
