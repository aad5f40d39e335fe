source flow/setup.tcl

# The drawing session reads the final DEF, because it cannot read the
# router's database.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_def $build/7_finish.def
# The M8 and M9 mesh covers the whole die, so it is left out of the picture.
save_image -resolution 0.5 -display_option {Layers/M8 false} -display_option {Layers/V8 false} \
  -display_option {Layers/M9 false} $build/reports/final_routed.png
