s/lappend m7_pairs \[list \[expr {\$centre - 4 \* \$m7_pitch}\] 9\]/lappend m7_pairs [list [expr {$centre - 4 * $m7_pitch + 1.0}] 9]/
