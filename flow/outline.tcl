# ============================================================================
# outline.tcl : core and die from the synthesized area
# ============================================================================
# The core holds the cells after scan insertion plus the macros at 52%
# utilization, as a 3:2 rectangle. Flops are counted at the size of their
# scan twins because the swap follows the floorplan.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization  0.52
set aspect_ratio 1.5
set site_width   0.48
set row_height   3.78

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_width / $aspect_ratio / (2 * $row_height))}]

# Die margin: whole sites and double rows, so tracks and rails stay aligned
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "outline: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
