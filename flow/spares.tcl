# ============================================================================
# spares.tcl : spare cell clusters over the decoder and equalizer
# ============================================================================
# One inverter, NAND2, NOR2 and scan flop a cluster, with a tie cell of each
# level for their inputs. Clusters sit on a hexagonal grid, 66 um apart in
# rows 15 cell rows (56.7 um) apart, so that each cell type forms a lattice
# of covering radius 38 um. The grid spans both regions plus one ring, and
# is then thinned to the points that the placed cells need.
# Clusters are fixed where they land, and the flops hang on the ungated clk
# so that a metal-only change can clock them whatever the unit gates do.
# Their reset is tied off: on a branch of the decoder's reset tree the 600
# spare flops made its recovery 1.8 ns late, and a metal-only change can
# join the nearest reset net instead.

source $::env(FLOW_DIR)/plan.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set clk     [$block findNet clk]
set scan_en [$block findNet scan_en]

set spacing   66.0
set row_pitch [expr {15 * 3.78}]
set cluster_cells {sg13g2_tielo sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_tiehi sg13g2_sdfrbpq_1}

set cluster_width 0.0
foreach cell $cluster_cells {
  set cluster_width [expr {$cluster_width + [[$db findMaster $cell] getWidth] / double($dbu)}]
}

# Centre of each spare gate and flop from the cluster's left edge
set offsets {}
set offset 0.0
foreach cell $cluster_cells {
  set width [expr {[[$db findMaster $cell] getWidth] / double($dbu)}]
  if {![string match *tie* $cell]} { lappend offsets [expr {$offset + $width / 2}] }
  set offset [expr {$offset + $width}]
}

# Keep-outs: every macro with its halo
set keepouts {}
foreach name $::plan(macros) {
  lassign $::plan(box,$name) x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $::plan(halo)}] [expr {$y0 - $::plan(halo)}] \
                         [expr {$x1 + $::plan(halo)}] [expr {$y1 + $::plan(halo)}]]
}

# ============================================================================
# Grid points
# ============================================================================
# Rows stand 15 um inside each region edge, where a point still reaches
# the edge midway to its neighbours, and share the height between them at
# the lattice pitch or closer. A ring of points beyond the edges follows
# them, for the cells that repair has pulled out of their region.
set inset 15.0
set points {}
foreach unit {u_dec u_eq} {
  lassign $::plan(region,$unit) rx0 ry0 rx1 ry1
  set rows [expr {max(1, int(ceil(($ry1 - $ry0 - 2 * $inset) / $row_pitch)))}]
  set pitch [expr {($ry1 - $ry0 - 2 * $inset) / $rows}]
  set order {}
  for {set row 0} {$row <= $rows} {incr row} { lappend order $row }
  lappend order -1 [expr {$rows + 1}]
  foreach row $order {
    set y [plan_snap_y [expr {$ry0 + $inset + $row * $pitch - 1.89}]]
    set x [expr {$rx0 + $inset - $spacing + ($row % 2) * $spacing / 2}]
    for {} {$x <= $rx1 + $spacing} {set x [expr {$x + $spacing}]} {
      set cx0 [plan_snap_x [expr {$x - $cluster_width / 2}]]
      set cy0 $y

      # Points of the ring beyond the core edge come in to it
      set cx0 [expr {max($cx0, $::plan(x0))}]
      set cx0 [expr {min($cx0, $::plan(x1) - 0.48 * ceil($cluster_width / 0.48))}]
      set cy0 [expr {max($cy0, $::plan(y0))}]
      set cy0 [expr {min($cy0, $::plan(y1) - 3.78)}]

      # A point in a keep-out moves to the nearer free edge above or below
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$cx0 + $cluster_width <= $kx0 || $cx0 >= $kx1 || $cy0 + 3.78 <= $ky0 || $cy0 >= $ky1} continue
        set below [plan_snap_y [expr {floor(($ky0 - 3.78 - $::plan(y0)) / 3.78) * 3.78 + $::plan(y0)}]]
        set above [plan_snap_y [expr {ceil(($ky1 - $::plan(y0)) / 3.78) * 3.78 + $::plan(y0)}]]
        set cy0 [expr {abs($below - $cy0) < abs($above - $cy0) ? $below : $above}]
      }

      set clear [expr {$cx0 >= $::plan(x0) && $cx0 + $cluster_width <= $::plan(x1) &&
                       $cy0 >= $::plan(y0) && $cy0 + 3.78 <= $::plan(y1)}]
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {!($cx0 + $cluster_width <= $kx0 || $cx0 >= $kx1 || $cy0 + 3.78 <= $ky0 || $cy0 >= $ky1)} {
          set clear 0
        }
      }
      foreach point $points {
        lassign $point px py
        if {hypot($px - $cx0, $py - $cy0) < $spacing / 2} { set clear 0 }
      }
      if {$clear} { lappend points [list $cx0 $cy0 $unit] }
    }
  }
}

# ============================================================================
# Fit to the cells
# ============================================================================
# The lattice with its ring covers the whole of both regions, but the cells
# fill them unevenly, and most ring points cover only a few edge cells. A
# point goes when every unit cell that it reaches lies within 37 um of each
# spare type of another point as well. The 1.2 um below the lattice's own
# reach is left for the moves of the last legalization.
set keep_reach 37.0
array set point_bins {}
set index 0
foreach point $points {
  lassign $point px py
  lappend point_bins([expr {int(floor($px / $spacing))}],[expr {int(floor($py / $spacing))}]) $index
  set point_users($index) {}
  incr index
}
array set coverers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(dec|eq)\.} [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
  set y [expr {$y / double($dbu) + 1.89}]
  set bx [expr {int(floor($x / $spacing))}]
  set by [expr {int(floor($y / $spacing))}]
  set type 0
  foreach offset $offsets {
    set key [$inst getName],$type
    set coverers($key) 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists point_bins([expr {$bx + $dx}],[expr {$by + $dy}])]} continue
        foreach index $point_bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
          lassign [lindex $points $index] px py
          if {hypot($px + $offset - $x, $py + 1.89 - $y) <= $keep_reach} {
            incr coverers($key)
            lappend point_users($index) $key
          }
        }
      }
    }
    incr type
  }
}

# Points that reach the fewest cells go first
set order {}
foreach index [array names point_users] {
  lappend order [list $index [llength $point_users($index)]]
}
set kept {}
set dropped 0
foreach entry [lsort -integer -index 1 $order] {
  set index [lindex $entry 0]
  set needed 0
  foreach key $point_users($index) {
    if {$coverers($key) < 2} { set needed 1; break }
  }
  if {$needed} {
    lappend kept $index
    continue
  }
  foreach key $point_users($index) { incr coverers($key) -1 }
  incr dropped
}
set fitted {}
foreach index [lsort -integer $kept] { lappend fitted [lindex $points $index] }
set points $fitted
puts "spares: [llength $points] lattice points kept, $dropped dropped"

# ============================================================================
# Gaps
# ============================================================================
# Moved and clamped points leave gaps next to halos and edges, and repair
# can draw interface gates away from their unit. A unit cell that lies over
# 38.2 um (the lattice's own reach) from some spare type, as placed now,
# gets a cluster of its own, two rows or more away: a cluster laid on the
# cell's row would push it in legalization, which has only 1.8 um left.
proc cluster_blocked {x y width keepouts} {
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {!($x + $width <= $kx0 || $x >= $kx1 || $y + 3.78 <= $ky0 || $y >= $ky1)} { return 1 }
  }
  expr {$x < $::plan(x0) || $x + $width > $::plan(x1) || $y < $::plan(y0) || $y + 3.78 > $::plan(y1)}
}

set reach 38.2
array set bins {}
foreach point $points {
  lassign $point px py
  lappend bins([expr {int($px / $spacing)}],[expr {int($py / $spacing)}]) $point
}
set added 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(dec|eq)\.} [$inst getName] -> unit] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
  set y [expr {$y / double($dbu) + 1.89}]
  set worst 0.0
  foreach offset $offsets {
    set nearest 1e9
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {int($x / $spacing) + $dx}],[expr {int($y / $spacing) + $dy}]
        if {![info exists bins($key)]} continue
        foreach point $bins($key) {
          lassign $point px py
          set nearest [expr {min($nearest, hypot($px + $offset - $x, $py + 1.89 - $y))}]
        }
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  if {$worst <= $reach} continue

  # Nearest free place to the cell, along the rows and up and down
  set base [plan_snap_y [expr {$y - 1.89}]]
  set places {}
  foreach shift {0 -1 1 -2 2} {
    set cx0 [plan_snap_x [expr {$x - $cluster_width / 2 + $shift * $cluster_width}]]
    set cx0 [expr {min(max($cx0, $::plan(x0)), $::plan(x1) - 0.48 * ceil($cluster_width / 0.48))}]
    foreach step {2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
      lappend places [list [expr {hypot($shift * $cluster_width, $step * 3.78)}] $cx0 [expr {$base + $step * 3.78}]]
    }
  }
  foreach place [lsort -real -index 0 $places] {
    lassign $place - cx0 cy0
    if {[cluster_blocked $cx0 $cy0 $cluster_width $keepouts]} continue
    set overlap 0
    foreach point $points {
      lassign $point px py
      if {abs($px - $cx0) < $cluster_width + 0.48 && abs($py - $cy0) < 3.78} { set overlap 1 }
    }
    if {$overlap} continue
    set point [list $cx0 $cy0 $unit]
    lappend points $point
    lappend bins([expr {int($cx0 / $spacing)}],[expr {int($cy0 / $spacing)}]) $point
    incr added
    break
  }
}
puts "spares: $added clusters added in gaps"

# ============================================================================
# Clusters
# ============================================================================
set index 0
foreach point $points {
  lassign $point x y unit
  set row_index [expr {round(($y - $::plan(y0)) / 3.78)}]
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  set low  [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]

  foreach cell $cluster_cells {
    set name [regsub {^sg13g2_} $cell {}]
    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${index}_$name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]

    switch -glob $cell {
      *tielo      { [$inst findITerm L_LO] connect $low }
      *tiehi      { [$inst findITerm L_HI] connect $high }
      *sdfrbpq_1  {
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $clk
        [$inst findITerm SCE] connect $scan_en
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
      }
    }
    if {![string match *sdfrbpq* $cell]} { $inst setDoNotTouch 1 }
  }
  incr index
}

puts "spares: $index clusters of [llength $cluster_cells] cells"
