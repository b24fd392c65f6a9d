# counts from the synthesized netlist's stat report
$NF == "cells" && $1 ~ /^[0-9]+$/ { cells = $1 }
$NF ~ /^RM_IHPSG13_/ { macros += $1 }
$NF ~ /^sg13g2_buf_/ { buffers += $1 }
$NF ~ /^sg13g2_tie/ { ties += $1 }
$NF == "sg13g2_xnor2_1" { xnor = $1 }
$NF == "sg13g2_a22oi_1" { aoi = $1 }
END {
  logic = cells - macros - buffers - ties
  printf "cells %d\nmacros %d\nbuffers %d\nties %d\nlogic_cells %d\n", cells, macros, buffers, ties, logic
  printf "sg13g2_xnor2_1 %d\nsg13g2_a22oi_1 %d\n", xnor, aoi
  printf "eco_changes_estimate %d (%.1f%% of the logic cells)\n", 2 * aoi + 3 * xnor, 100 * (2 * aoi + 3 * xnor) / logic
}
