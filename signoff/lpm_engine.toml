include = "signoff/lpm_engine.limits.toml"
design = "designs/lpm_engine.json"

[files]
synth = "build/lpm_engine/1_synth.v"
def = "build/lpm_engine/7_finish.def"
gds = "build/lpm_engine/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_engine.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "lpm_slice"
lef = "build/lpm_slice/views/lpm_slice.lef"
gds = "build/lpm_slice/7_finish.gds"
lib = { slow = "build/lpm_slice/views/lpm_slice_slow.lib", typical = "build/lpm_slice/views/lpm_slice_typical.lib", fast = "build/lpm_slice/views/lpm_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/lib/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
lib = { typical = "build/lib/fakeram7_64x28.lib" }
model = ["sim/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
