# The top's configuration that the base and the revision share, at both
# parts: ports, SRAMs, inserted scan and the clock crossings. The power
# window is in signoff/lpm_engine.ceiling.toml. Each configuration names its own files, its period and the
# slice run whose power each copy counts with.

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
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The shift mode keeps the function mode's port budgets, on the slower core_clk.
[[timing.port]]
name = ["req0_*", "req1_*", "rsp0_*", "rsp1_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["pkt_in_*", "pkt_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "core_rst_n is asynchronous at the pin and enters only its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1"]
reason = "cfg_rst_n is asynchronous at the pin and enters only its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req", "u_cfg_port.core_ack", "u_cfg_port.core_busy"]
reason = "register-port request level into core_clk, acknowledge and busy back into cfg_clk, each through lpm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start", "u_mbist_seq.run"]
reason = "MBIST start from the TAP into core_clk, and the sequencer's two-bit run state back into tck, each bit through lpm_sync. The run state is Gray coded, so every change moves one bit, and a core reset from done lowers its two bits at least four cycles apart"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
reason = "access words are loaded only while the port is idle and held until the acknowledge returns, and the core side reads them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data is held from before core_ack rises until the next access, and cfg_rdata loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.fail"]
to = ["u_tap.dr_shift"]
reason = "the sequencer loads the fail flags only on the edge that enters done and keeps them through every later start and core reset. The status register shows them only while the synchronized run state is done, which the TAP sees two tck edges after the load"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops at once (interface specification, section Engine resets). The tester holds tms high while trst_n rises, as IEEE 1149.1 asks, so a tck edge at the release leaves the controller in Test-Logic-Reset and every cleared flop at its reset value"
