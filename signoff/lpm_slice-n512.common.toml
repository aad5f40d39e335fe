# The half-depth slice's files, ports, SRAMs and inserted scan. Its power
# window is the base slice's, in signoff/lpm_slice.virus.toml.

[files]
synth = "build/lpm_slice_n512/1_synth.v"
def = "build/lpm_slice_n512/7_finish.def"
gds = "build/lpm_slice_n512/7_finish.gds"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/lib/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.v"]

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or clock mux of its own: it registers the top's synchronized reset, and its clock gates take scan_en as test enable, so test_mode of the slice port table has no load inside the slice"
