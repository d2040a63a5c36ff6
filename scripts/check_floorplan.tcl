# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================
# Reads CHECK_DB (a placed database), CHECK_NETLIST (the synthesized
# netlist) and CHECK_CONFIG (the layout settings). With CHECK_SELFTEST=1 it
# then damages the design in memory and must see the checks fail on it.
# CHECK_SPARES=1 measures the spare grid instead: its clock, area share and
# the distance from every decoder and equalizer cell to each spare type.

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set ::failures 0
set ::failed {}

proc result {name ok detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
    lappend ::failed $name
  }
}

proc um {value} { expr {$value / $::dbu} }

# Driver of a net, and the sinks behind buffers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc sinks_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $cell -> kind]} {
      set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} { lappend found {*}[sinks_through_buffers $out [expr {$inverted ^ ($kind eq "inv")}]] }
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] { lappend found $bterm }
  }
  return $found
}

# Clock source of a pin: the port, and whether a clock gate lies between
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list "" $gated] }
    set input [$driver findITerm CLK]
    if {$input ne "NULL"} { set gated 1 } else { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $gated] }
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Core of each outline: the product's, fixed at RTL freeze (2,887.68 x
# 1,927.80 um), where a later netlist may start at 59% at most (53% until
# release 1.6, 55% until the two-bit LTF correlation of release 1.7,
# specification section 7.1), and the
# compact derivative's (2,557.44 x 1,701.00 um), which must start at 65% at
# least. CHECK_OUTLINE names the outline (product unless given).
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "product"}]
switch -- $outline {
  product { set frozen_core_um2 5566869.5; set utilization_bound {<= 59.0} }
  compact { set frozen_core_um2 4350205.4; set utilization_bound {>= 65.0} }
  default { puts "check_floorplan: unknown outline $outline"; exit 2 }
}

proc run_checks {{outline_scale 1.0}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # ==========================================================================
  # Outline and starting utilization
  # ==========================================================================
  set core [$block getCoreArea]
  set cx0 [um [$core xMin]]
  set cy0 [um [$core yMin]]
  set cx1 [um [$core xMax]]
  set cy1 [um [$core yMax]]
  set aspect [expr {($cx1 - $cx0) / ($cy1 - $cy0)}]
  result aspect [expr {abs($aspect - 1.5) <= 0.015}] [format "width:height %.3f, target 1.5" $aspect]

  # Cells of the synthesized netlist, flops at their scan size
  set area 0.0
  set channel [open $::env(CHECK_NETLIST)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $line -> cell]} continue
    regsub {^sg13g2_(dfrbpq?_[12])$} $cell {sg13g2_s\1} cell
    set master [$db findMaster $cell]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $channel
  # The product outline was fixed at 52% and the chip has reserved it. A
  # later netlist may start below 52%, but never above 59% (specification
  # section 7.1). The compact
  # outline starts at 65% or more.
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) * $outline_scale}]
  result outline [expr {abs($core_area - $::frozen_core_um2) <= 1.0}] \
    [format "core %.0f um2, fixed at %.0f um2 ($::outline)" $core_area $::frozen_core_um2]
  set utilization [expr {100.0 * $area / $core_area}]
  result utilization [expr "$utilization $::utilization_bound"] \
    [format "%.2f%% at the start, bound %s%%" $utilization $::utilization_bound]

  # ==========================================================================
  # Macros: place, grid, orientation and keep-outs
  # ==========================================================================
  # Edge that the pins face, for each macro of the plan
  array set facing {
    u_fft.u_work north  u_fft.u_in1 south  u_fft.u_in0 north  u_sync.u_hist south
    u_eq.u_est south    u_deint.u_llr south
    u_dec.u_post0 south u_dec.u_post1 south u_dec.u_chk0 north u_dec.u_chk1 north
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  result macro_count [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"

  set boxes {}
  foreach inst $macros {
    set name [regsub {\.u_macro$} [$inst getName] {}]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    lappend boxes [list $name $x0 $y0 $x1 $y1]

    set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set inside [expr {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set edges_ok 1
    foreach gap [list [expr {$x0 - $cx0}] [expr {$y0 - $cy0}] [expr {$cx1 - $x1}] [expr {$cy1 - $y1}]] {
      if {$gap > 0.005 && $gap < 40.0} { set edges_ok 0 }
    }
    result "place $name" [expr {$grid && $inside && $fixed && $edges_ok}] \
      [format "(%.2f %.2f) %s, on grid %d, inside %d, fixed %d, flush or 40 um from edges %d" \
        $x0 $y0 [$inst getOrient] $grid $inside $fixed $edges_ok]

    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set side [expr {$pin_y - $y0 < $y1 - $pin_y ? "south" : "north"}]
    result "orient $name" [expr {[info exists facing($name)] && $facing($name) eq $side}] \
      "pins face $side"
  }

  # Macros keep 40 um between each other
  set close {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a na ax0 ay0 ax1 ay1
      lassign $b nb bx0 by0 bx1 by1
      if {$na >= $nb} continue
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {max($gap_x, $gap_y) < 39.995} { lappend close "$na/$nb" }
    }
  }
  result macro_spacing [expr {[llength $close] == 0}] "pairs under 40 um: [llength $close] $close"

  # No standard cell inside a halo
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    set x [expr {[um $x] + [um [$master getWidth]] / 2}]
    set y [expr {[um $y] + [um [$master getHeight]] / 2}]
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1
      if {$x > $x0 - 40 && $x < $x1 + 40 && $y > $y0 - 40 && $y < $y1 + 40} { incr intruders }
    }
  }
  result keep_outs [expr {$intruders == 0}] "$intruders cells within 40 um of a macro"

  # ==========================================================================
  # Pins by edge
  # ==========================================================================
  set die [$block getDieArea]
  set column_x1 0
  foreach box $boxes {
    if {[string match u_fft.* [lindex $box 0]] || [string match u_sync.* [lindex $box 0]]} {
      set column_x1 [expr {max($column_x1, [lindex $box 3])}]
    }
  }
  set wrong {}
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { lappend wrong "$name:unplaced"; continue }
    set box [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set layers [[$box getTechLayer] getName] 1
    set distances [list west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
                        south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch -glob $name {
      smp_*     { set want west }
      m_axis_*  { set want east }
      p* - irq  { set want north }
      default   { set want south }
    }
    if {$edge ne $want || ($want eq "north" && $x > $column_x1)} { lappend wrong "$name:$edge" }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "misplaced: [llength $wrong] [lrange $wrong 0 5]"

  # ==========================================================================
  # Routing layers
  # ==========================================================================
  set channel [open $::env(CHECK_CONFIG)]
  set config [read $channel]
  close $channel
  set low  [regexp {MIN_ROUTING_LAYER\s*=\s*Metal2\s} $config]
  set high [regexp {MAX_ROUTING_LAYER\s*=\s*Metal5\s} $config]
  set pin_layers [lsort [dict keys $layers]]
  set pins_ok [expr {[llength [lsearch -all -inline -not -regexp $pin_layers {^Metal[2-5]$}]] == 0}]
  set top_metal2 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
      }
    }
  }
  result routing_layers [expr {$low && $high && $pins_ok && $top_metal2 == 0}] \
    "signals Metal2 to Metal5 [expr {$low && $high}], pins on $pin_layers, TopMetal2 shapes $top_metal2"

  # ==========================================================================
  # Scan chains
  # ==========================================================================
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
  }
  set lengths {}
  set problems {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
      set next ""
      foreach sink [sinks_through_buffers $net] {
        if {[string match *BTerm* $sink]} {
          if {[$sink getName] eq "scan_out\[$chain\]"} { set next end }
          continue
        }
        if {[[$sink getMTerm] getName] eq "SCD"} { set next [$sink getInst] }
      }
      if {$next eq "end" || $next eq ""} break
      set name [$next getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        lappend problems "chain $chain revisits $name"
        break
      }
      dict set scan_flops $name 1
      dict set domains [lindex [clock_source [[$next findITerm CLK] getNet]] 0] 1
      incr length
      set last $name
      set net [[$next findITerm Q] getNet]
    }
    if {$next ne "end"} { lappend problems "chain $chain does not reach scan_out" }
    if {[dict size $domains] != 1} { lappend problems "chain $chain spans [dict keys $domains]" }
    if {[string match *stage1* $last]} { lappend problems "chain $chain ends on $last" }
    set want [expr {$chain == 16 ? "pclk" : "clk"}]
    if {[dict keys $domains] ne $want} { lappend problems "chain $chain on [dict keys $domains]" }
    if {$chain < 16} { lappend lengths $length }
    set pclk_length $length
  }
  set missed [llength [lsearch -all [dict values $scan_flops] 0]]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  result scan_chains [expr {[llength $problems] == 0 && $missed == 0}] \
    "17 chains, [dict size $scan_flops] scan flops, $missed off chain [lrange $problems 0 3]"
  result scan_balance [expr {$longest <= 1.1 * $shortest}] \
    "clk chains $shortest to $longest flops, pclk chain $pclk_length"

}

# ============================================================================
# Spares
# ============================================================================
proc spare_checks {} {
  set block [ord::get_db_block]
  set bin 66.0
  set spare_area 0.0
  set cell_area 0.0
  set spares {}
  set unit_cells {}
  set free_clock 1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    lassign [$inst getLocation] x y
    set x [expr {[um $x] + $width / 2}]
    set y [expr {[um $y] + $height / 2}]
    set cell_area [expr {$cell_area + $width * $height}]
    if {[regexp {^spare_\d+_(inv_1|nand2_1|nor2_1|sdfrbpq_1)$} [$inst getName] -> type]} {
      set spare_area [expr {$spare_area + $width * $height}]
      dict lappend spares $type [list $x $y]
      if {$type eq "sdfrbpq_1"} {
        lassign [clock_source [[$inst findITerm CLK] getNet]] root gated
        if {$root ne "clk" || $gated} { set free_clock 0 }
      }
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $width * $height}]
    } elseif {[regexp {^u_(dec|eq)\.} [$inst getName]]} {
      lappend unit_cells [list $x $y [$inst getName]]
    }
  }
  set share [expr {100.0 * $spare_area / $cell_area}]
  puts [format "NOTE %-24s %.2f%% of cell area, planned about 2%%" spare_area $share]
  result spare_clock $free_clock "spare flops on the ungated clk"

  foreach type {inv_1 nand2_1 nor2_1 sdfrbpq_1} {
    if {![dict exists $spares $type]} { result "spare $type" 0 "none placed"; continue }
    array unset bins
    foreach point [dict get $spares $type] {
      lassign $point x y
      lappend bins([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) $point
    }
    set worst 0.0
    set far ""
    foreach cell $unit_cells {
      lassign $cell x y name
      set bx [expr {int(floor($x / $bin))}]
      set by [expr {int(floor($y / $bin))}]
      set nearest 1e9
      for {set reach 1} {$reach <= 4 && $nearest > ($reach - 1) * $bin} {incr reach} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
          for {set dy -$reach} {$dy <= $reach} {incr dy} {
            if {![info exists bins([expr {$bx + $dx}],[expr {$by + $dy}])]} continue
            foreach point $bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
              lassign $point px py
              set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
            }
          }
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set far [format "%s at %.0f %.0f" [lindex $cell 2] $x $y]
      }
    }
    result "spare $type" [expr {$worst <= 40.0}] \
      [format "farthest u_dec or u_eq cell %.1f um from the nearest (%s), limit 40" $worst $far]
  }
}

if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES)} {
  spare_checks
  puts "check_spares: $::failures failed"
  if {$::failures} { exit 1 }
  exit 0
}

run_checks
set clean_failures $::failures

# ============================================================================
# Self-test
# ============================================================================
if {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)} {
  # The core is taken 6% smaller for the product, whose bound is an upper
  # one, and 6% larger for the compact outline, whose bound is a lower one
  set scale [expr {$outline eq "compact" ? 1.06 : 0.94}]
  puts "\nself-test: u_eq.u_est turned to face north, smp_valid moved to the north edge, core scaled by $scale"
  set macro [$block findInst u_eq.u_est.u_macro]
  $macro setPlacementStatus PLACED
  $macro setOrient MX
  $macro setPlacementStatus LOCKED
  set die [$block getDieArea]
  place_pin -pin_name smp_valid -layer Metal2 -pin_size {0.2 0.5} -force_to_die_boundary \
    -location [list [expr {[um [$die xMin]] + 20.0}] [um [$die yMax]]]

  set ::failures 0
  set ::failed {}
  run_checks $scale
  set missed {}
  foreach name {outline utilization "orient u_eq.u_est" pin_sides} {
    if {$name ni $::failed} { lappend missed $name }
  }
  if {[llength $missed]} {
    puts "self-test: FAIL, passed on the damaged design: $missed"
    exit 1
  }
  puts "self-test: PASS, $::failures checks failed on the damaged design"
}

puts "check_floorplan: $clean_failures failed"
if {$clean_failures} { exit 1 }
