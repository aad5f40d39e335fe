# The revision's files, its frozen base and its goals, which both parts of
# the revision share.

[files]
synth = "build/lpm_engine-eco/1_synth.v"
def = "build/lpm_engine-eco/7_finish.def"
gds = "build/lpm_engine-eco/7_finish.gds"

# FROZEN BASE AND ECO GOALS
# Revision 1 is a change of metal and via layers on the base's final top
# layout, so the base's cells, pins, outline and clock tree stay, and so
# does every mask but M1 to M5 and V1 to V4. M5 changes by one via cover,
# where a branch joins a net's existing M5 trunk.
[frozen]
start = "build/lpm_engine/7_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "V6", "M6", "V7", "M7", "V8", "M8", "V9", "M9", "Pad"]
reason = "metal-only revision: the new logic uses the base's spare gates, and the rerouted nets change only M1 to M5 and V1 to V4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
