# ---------------------------------------------------------------
# floorplan.tcl : outline of the fit partition
# ---------------------------------------------------------------

# Core inside the fixed die, margins on both sides
set cell_area   [cell_area_with_scan]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
