Project checks on the routed levels
===================================

``make -k checks`` ran on the routed slice of commit 068c576 (signed off) and the routed top of commit ebe20b5, the layouts of the second slice record and the first whole top run.
It took one minute.
Nine of the ten checks passed; the IR hot-spot check failed because the top's drop map does not exist yet.

::

   SCAN SHIFT PASS: 20 chains of lpm_slice            (239 to 240 flops, 304 shifts)
   SCAN SHIFT PASS: 196 chains of lpm_engine          (155 to 274 flops, 338 shifts)
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset   (RTL, and both netlists)
   MBIST PASS: fail flags 000000000000 as expected for stuck bits in kinds 0
   MBIST PASS: fail flags 3cf3cf3cf3cf as expected for stuck bits in kinds 1
   MBIST PASS: fail flags 410410410410 as expected for stuck bits in kinds 2
   MBIST PASS: fail flags 820820820820 as expected for stuck bits in kinds 4
   PASS setup func   slow  registers     33.7 ps
   PASS hold  func   fast  registers      7.1 ps
   PASS hold  shift  fast  registers      7.1 ps
   PASS skew core_clk   42.7 ps over  47943 pins (limit 100)
   PASS insertion core_clk 412.6 ps (limit 595)
   PASS lpm_slice: 497 SLVT of 22307 cells, 2.2% (limit 25%)
   PASS lpm_engine: 1152 SLVT of 44422 cells, 2.6% (limit 25%)
   PASS  utilization            53.41 % (target 53.0 +- 1.5)
   CHANNELS PASS: 6 channels within 12 um   (11.664 um each)
   IR HOTSPOTS FAIL: the top's IR figures are missing ... the slice alone gives up to 2.37 mV of the 21 mV per rail

Flat timing reads the top's netlist with every slice copy's netlist and parasitics.
Its hold at FF across the slice edges, +7.1 ps, is 4 ps below the slice's own +11.2 ps, inside the reserve that the slice's ECO stage keeps.
The top's port paths are printed but not judged by this check, since flat timing counts port budgets from a mean arrival that includes the slices' registers; sign-off judges them at the top.

Each check was seen to fail once on a bad input kept in tests/cases: a rewired scan input, a flop without reset on ``cfg_ack``, a slowed path, a register fed around its hold buffers, a register clocked from the port, an SLVT-heavy netlist, a wide channel and a small IR case.
