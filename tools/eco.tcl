# The router routes anew a net whose wire lies above the design's top
# layer, so the changed nets get their own range instead.
proc eco_limit_layers {names top_layer} {
  set_net_routing -layers M2-$top_layer [lmap name $names {get_nets $name}]
}

# The router's own check of the loaded design; returns 1 if any violation is left.
proc eco_route_violations {file} {
  detailed_route -check_only -no_timing -output_drc $file
  return [expr {[file size $file] > 0}]
}

# Opens, dead ends and loops of the wiring by metal alone; returns the count.
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}
