# ============================================================================
# spare_gaps.tcl : spare clusters for cells moved after the grid
# ============================================================================
# Legalization after the clock tree moves a few buffers and inverters of the
# decoder and equalizer towards the SRAM pins that they serve, up to 270 um
# and out of the spare grid. Each cell that then lies over 38.2 um from some
# spare type gets a cluster of its own nearby. The new flop joins the scan
# chain of the nearest spare flop, right after it, and the nearest clock leaf
# of the free clk that has room. Leaves behind a clock gate are never taken,
# so that a metal-only change can clock the flop whatever the gates do.

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set ::dbu   [expr {double($dbu)}]
set scan_en [$block findNet scan_en]

set cluster_cells {sg13g2_tielo sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_tiehi sg13g2_sdfrbpq_1}
set reach 38.2
set leaf_limit 8
set leaf_reach 100

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clock leaves of the free clk: nets that clock a flop and reach the clk
# port through buffers and inverters alone
proc free_net {net} {
  while {$net ne "NULL"} {
    if {[$net getName] eq "clk"} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# A net that also clocks a unit's clock gate sits near the root, about
# 1.4 ns ahead of the register leaves, so a spare flop on it breaks the
# skew over all registers
proc free_leaves {} {
  set leaves {}
  set gate_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [$net getName] eq "clk"} continue
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      dict set gate_nets [$net getName] 1
      continue
    }
    dict set leaves [$net getName] $net
  }
  set free {}
  foreach name [dict keys $leaves] {
    if {[dict exists $gate_nets $name]} continue
    set net [dict get $leaves $name]
    if {[free_net $net]} { lappend free $net }
  }
  return $free
}

# Keep-outs: every macro with its halo, and the core edge
set ::keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::keepouts [list [expr {[$box xMin] / $::dbu - 40.0}] [expr {[$box yMin] / $::dbu - 40.0}] \
                           [expr {[$box xMax] / $::dbu + 40.0}] [expr {[$box yMax] / $::dbu + 40.0}]]
}
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] / $::dbu}] [expr {[$core yMin] / $::dbu}] \
                     [expr {[$core xMax] / $::dbu}] [expr {[$core yMax] / $::dbu}]]

proc blocked {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} { return 1 }
  }
  foreach site $::spare_boxes {
    lassign $site kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} { return 1 }
  }
  lassign $::core_box cx0 cy0 cx1 cy1
  expr {$x0 < $cx0 || $x1 > $cx1 || $y0 < $cy0 || $y1 > $cy1}
}

# ============================================================================
# Cells out of reach
# ============================================================================
# Spare cells by type in bins of 66 um, and the boxes of all spare cells
proc spare_sites {} {
  set ::spare_boxes {}
  array unset ::spare_bins
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend ::spare_boxes [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
                                [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
    if {[regexp {^spare_\d+_(inv_1|nand2_1|nor2_1|sdfrbpq_1)$} [$inst getName] -> type]} {
      lassign [center $inst] x y
      lappend ::spare_bins($type,[expr {int(floor($x / 66.0))}],[expr {int(floor($y / 66.0))}]) [list $x $y]
    }
  }
}

proc far_cells {reach} {
  spare_sites
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_(dec|eq)\.} [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [center $inst] x y
    set bx [expr {int(floor($x / 66.0))}]
    set by [expr {int(floor($y / 66.0))}]
    foreach type {inv_1 nand2_1 nor2_1 sdfrbpq_1} {
      set nearest 1e9
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key $type,[expr {$bx + $dx}],[expr {$by + $dy}]
          if {![info exists ::spare_bins($key)]} continue
          foreach site $::spare_bins($key) {
            lassign $site sx sy
            set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
          }
        }
      }
      if {$nearest > $reach} {
        lappend far [list $inst $x $y]
        break
      }
    }
  }
  return $far
}

# ============================================================================
# Clusters
# ============================================================================
set cluster_width 0.0
foreach cell $cluster_cells {
  set cluster_width [expr {$cluster_width + [[$db findMaster $cell] getWidth] / double($dbu)}]
}
lassign $::core_box core_x0 core_y0

set free_leaves [free_leaves]

set index 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} { set index [expr {max($index, $number + 1)}] }
}

set added 0
for {set round 0} {$round < 3} {incr round} {
  set far [far_cells $reach]
  if {[llength $far] == 0} break
  set placed {}
  foreach entry $far {
    lassign $entry cell x y

    # A cluster placed this round may already serve the cell
    set served 0
    foreach point $placed {
      lassign $point px py
      if {hypot($px + $cluster_width / 2 - $x, $py + 1.89 - $y) < $reach - $cluster_width / 2} { set served 1 }
    }
    if {$served} continue

    # Nearest free place, two rows or more off the cell's own row
    set best ""
    set base [expr {$core_y0 + 3.78 * round(($y - 1.89 - $core_y0) / 3.78)}]
    foreach shift {0 -1 1 -2 2} {
      set cx0 [expr {$core_x0 + 0.48 * round(($x - $cluster_width / 2 + $shift * $cluster_width - $core_x0) / 0.48)}]
      foreach step {2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
        set cy0 [expr {$base + $step * 3.78}]
        if {[blocked $cx0 $cy0 [expr {$cx0 + $cluster_width}] [expr {$cy0 + 3.78}]]} continue
        set cost [expr {hypot($shift * $cluster_width, $step * 3.78)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx0 $cy0] }
      }
    }
    if {$best eq ""} {
      puts "spare_gaps: no free place near [$cell getName]"
      continue
    }
    lassign $best - cx0 cy0

    # Nearest spare flop for the chain
    set anchor ""
    set anchor_distance 1e9
    foreach flop [$block getInsts] {
      if {![string match spare_*_sdfrbpq_1 [$flop getName]]} continue
      lassign [center $flop] fx fy
      set distance [expr {hypot($fx - $cx0, $fy - $cy0)}]
      if {$distance < $anchor_distance} {
        set anchor $flop
        set anchor_distance $distance
      }
    }
    if {$anchor eq ""} { error "spare_gaps: no spare flop for the chain" }

    # Nearest free leaf with room, measured from its driver
    set leaf ""
    set leaf_distance 1e9
    foreach net $free_leaves {
      if {[llength [$net getITerms]] > $leaf_limit} continue
      lassign [center [[$net getFirstOutput] getInst]] lx ly
      set distance [expr {hypot($lx - $cx0, $ly - $cy0)}]
      if {$distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
    if {$leaf eq ""} { error "spare_gaps: no leaf of the free clk with room" }

    # Inside a gated unit the nearest free leaf can lie a few hundred um
    # away, which a small leaf buffer drives with too slow an edge
    set driver [[$leaf getFirstOutput] getInst]
    if {$leaf_distance > $leaf_reach && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $driver swapMaster [$db findMaster sg13g2_buf_4]
      puts [format "spare_gaps: %s now sg13g2_buf_4 for a leaf %.0f um long" [$driver getName] $leaf_distance]
    }

    set row_index [expr {round(($cy0 - $core_y0) / 3.78)}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    set low  [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set cx $cx0
    foreach type $cluster_cells {
      set name [regsub {^sg13g2_} $type {}]
      set spare [odb::dbInst_create $block [$db findMaster $type] spare_${index}_$name]
      $spare setOrient $orient
      $spare setLocation [expr {round($cx * $dbu)}] [expr {round($cy0 * $dbu)}]
      $spare setPlacementStatus FIRM
      set cx [expr {$cx + [[$spare getMaster] getWidth] / double($dbu)}]

      switch -glob $type {
        *tielo      { [$spare findITerm L_LO] connect $low }
        *tiehi      { [$spare findITerm L_HI] connect $high }
        *sdfrbpq_1  {
          # Into the chain right after the anchor flop
          set chain [[$anchor findITerm Q] getNet]
          set next [odb::dbNet_create $block spare_${index}_scan]
          foreach iterm [$chain getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $next
            }
          }
          foreach bterm [$chain getBTerms] {
            $bterm disconnect
            $bterm connect $next
          }
          [$spare findITerm SCD] connect $chain
          [$spare findITerm Q] connect $next
          [$spare findITerm D] connect $low
          [$spare findITerm RESET_B] connect $high
          [$spare findITerm CLK] connect $leaf
          [$spare findITerm SCE] connect $scan_en
        }
        default {
          foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
          }
          $spare setDoNotTouch 1
        }
      }
    }
    puts [format "spare_gaps: cluster %d at %.2f %.2f for %s at %.0f %.0f, flop after %s, leaf %s %.0f um away" \
      $index $cx0 $cy0 [$cell getName] $x $y [$anchor getName] [$leaf getName] $leaf_distance]
    lappend placed [list $cx0 $cy0]
    lappend ::spare_boxes [list $cx0 $cy0 [expr {$cx0 + $cluster_width}] [expr {$cy0 + 3.78}]]
    incr index
    incr added
  }
  global_connect
  detailed_placement
}
set far [far_cells $reach]
puts "spare_gaps: $added clusters added, [llength $far] decoder and equalizer cells out of reach"
