source flow/setup.tcl

# The drawing session reads the final DEF, because it cannot read the
# router's database.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_def $build/7_finish.def
save_image -resolution 0.5 $build/reports/final_routed.png
