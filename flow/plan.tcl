# ============================================================================
# plan.tcl : macro bands and unit regions from the core outline
# ============================================================================
# Sourced by the macro, pin, region and spare steps and by the floorplan
# check. Every figure is in microns and lands in the global array plan.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set core [$block getCoreArea]
set ::plan(x0) [expr {[$core xMin] / $dbu}]
set ::plan(y0) [expr {[$core yMin] / $dbu}]
set ::plan(x1) [expr {[$core xMax] / $dbu}]
set ::plan(y1) [expr {[$core yMax] / $dbu}]
set ::plan(halo) 40.0

# Macro sizes
foreach {key cell} {
  2p256 RM_IHPSG13_2P_256x32_c2_bm_bist
  2p512 RM_IHPSG13_2P_512x32_c2_bm_bist
  1p512 RM_IHPSG13_1P_512x64_c2_bm_bist
} {
  set master [$db findMaster $cell]
  set ::plan(w,$key) [expr {[$master getWidth] / $dbu}]
  set ::plan(h,$key) [expr {[$master getHeight] / $dbu}]
}

# Cell area of each unit, flops at their scan size
foreach unit {u_sync u_fft u_eq u_deint u_dec u_out u_regs} {
  set ::plan(area,$unit) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} continue
  if {![info exists ::plan(area,$unit)]} continue
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
  }
  set ::plan(area,$unit) [expr {$::plan(area,$unit) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Snap to the manufacturing grid, in whole sites and rows from the core corner
proc plan_snap_x {x} { expr {$::plan(x0) + 0.48 * round(($x - $::plan(x0)) / 0.48)} }
proc plan_snap_y {y} { expr {$::plan(y0) + 3.78 * round(($y - $::plan(y0)) / 3.78)} }

set halo     $::plan(halo)
set density  0.62
set compact  0.74

# Outline: the product (5.64 mm2) or the compact derivative (4.42 mm2), from
# the floorplan settings. The compact plan differs where marked.
set ::plan(outline) [expr {[info exists ::env(PLAN_OUTLINE)] ? $::env(PLAN_OUTLINE) : "product"}]
set is_compact [expr {$::plan(outline) eq "compact"}]

# ============================================================================
# West column: u_fft.u_work, u_fft.u_in1, u_fft.u_in0, u_sync.u_hist
# ============================================================================
# The pairs face each other across the FFT and sync channels, and the APB
# logic takes the top of the column. The register unit gets at least 200 um
# there, because every setting and event of the block leaves it eastwards
# through that strip. What height is left is shared by the two channels in
# proportion to their units' area.
set column_width $::plan(w,2p256)
set free [expr {$::plan(y1) - $::plan(y0) - 2 * $::plan(h,2p256) - 2 * $::plan(h,2p512) - $halo}]
set shares [expr {$::plan(area,u_fft) + $::plan(area,u_sync) + $::plan(area,u_regs)}]
set regs_channel [expr {max($free * $::plan(area,u_regs) / $shares, 200.0)}]
# Compact: the register strip reaches east to the north band and holds the
# unit at about half density in 110 um under its halo
if {$is_compact} { set regs_channel 150.0 }
set shares [expr {$::plan(area,u_fft) + $::plan(area,u_sync)}]
set fft_channel  [expr {($free - $regs_channel) * $::plan(area,u_fft) / $shares}]
set sync_channel [expr {($free - $regs_channel) * $::plan(area,u_sync) / $shares}]
# Compact: the regions inside the channels, not the channels with their
# halos, share the height in proportion to the units' areas
if {$is_compact} {
  set fft_channel  [expr {($free - $regs_channel - 4 * $halo) * $::plan(area,u_fft) / $shares + 2 * $halo}]
  set sync_channel [expr {($free - $regs_channel - 4 * $halo) * $::plan(area,u_sync) / $shares + 2 * $halo}]
}

# The FFT and sync regions reach east past the column's two halos by as
# much as holds both units at the compact density in the heights that the
# column leaves them: nothing in the product until the 128-sample LTF
# correlation of the synchronizer, about 210 um since, and the whole
# width of the compact outline's west units
proc west_width {} {
  set heights [expr {$::plan(fft_channel) + $::plan(sync_channel) - 4 * $::plan(halo)}]
  set width [expr {($::plan(area,u_fft) + $::plan(area,u_sync)) / ($heights * $::plan(compact))}]
  expr {max(0.0, 0.48 * ceil(($width - $::plan(w,2p256) - 2 * $::plan(halo)) / 0.48))}
}
set ::plan(fft_channel)  $fft_channel
set ::plan(sync_channel) $sync_channel
set ::plan(compact)      $compact

set ::plan(u_fft.u_work)  [list $::plan(x0) $::plan(y0) MX]
set y [plan_snap_y [expr {$::plan(y0) + $::plan(h,2p256) + $fft_channel}]]
set ::plan(u_fft.u_in1)   [list $::plan(x0) $y R0]
set y [plan_snap_y [expr {$y + $::plan(h,2p512) + $halo}]]
set ::plan(u_fft.u_in0)   [list $::plan(x0) $y MX]
set y [plan_snap_y [expr {$y + $::plan(h,2p512) + $sync_channel}]]
set ::plan(u_sync.u_hist) [list $::plan(x0) $y R0]

# ============================================================================
# North band: u_eq.u_est and u_deint.u_llr, pins south
# ============================================================================
set y [expr {$::plan(y1) - $::plan(h,1p512)}]
set x [expr {$::plan(x1) - $::plan(w,1p512)}]
set ::plan(u_deint.u_llr) [list $x $y R0]
set x [plan_snap_x [expr {$x - $halo - $::plan(w,1p512)}]]
set ::plan(u_eq.u_est)    [list $x $y R0]

# ============================================================================
# South-east decoder group
# ============================================================================
# Check memories on the south edge with pins up, posteriors above the court
# with pins down. The court is sized for the decoder at 74% local density,
# so that the spare grid over it stays near 2% of the cells, and opens to
# the east edge. At 68% the grid took 2.5% (runs/r10_spare_area.rst).
set x [expr {$::plan(x1) - $::plan(w,2p512)}]
set ::plan(u_dec.u_chk1)  [list $x $::plan(y0) MX]
set x [plan_snap_x [expr {$x - $halo - $::plan(w,2p512)}]]
set ::plan(u_dec.u_chk0)  [list $x $::plan(y0) MX]

set court_width  [expr {2 * $::plan(w,2p256) + 2 * $halo}]
# Compact: the court reaches west past the posterior row to the FFT region
# (below), and is as deep as that width needs
if {$is_compact} {
  set court_width [expr {$::plan(x1) - ($::plan(x0) + $::plan(w,2p256) + 3 * $halo + [west_width])}]
}
set court_height [expr {$::plan(area,u_dec) / ($court_width * $compact) + 2 * $halo}]
# Compact: the output unit has no room east of the posterior row, so it
# takes the court's mouth at the east edge, beside the AXI4-Stream pins
if {$is_compact} {
  set out_width [plan_snap_x [expr {$::plan(x0) + $::plan(area,u_out) / (($court_height - 2 * $halo) * $compact)}]]
  set ::plan(out_width) [expr {$out_width - $::plan(x0)}]
  set court_width [expr {$court_width - $::plan(out_width)}]
  set court_height [expr {$::plan(area,u_dec) / ($court_width * $compact) + 2 * $halo}]
}
set y [plan_snap_y [expr {$::plan(y0) + $::plan(h,2p512) + $court_height}]]
# The posteriors stand two halos apart: that gap is the court's one way
# north that crosses no SRAM, for the decoder's loads and the clock.
set x [expr {$::plan(x1) - $::plan(w,2p256)}]
set ::plan(u_dec.u_post1) [list $x $y R0]
# Compact: three halos, since the eq and deinterleaver regions stand close
# above the row and the nets through the gap fan out into them at once
set post_gap [expr {$is_compact ? 3 * $halo : 2 * $halo}]
set x [plan_snap_x [expr {$x - $post_gap - $::plan(w,2p256)}]]
set ::plan(u_dec.u_post0) [list $x $y R0]

# ============================================================================
# Unit regions
# ============================================================================
# Boxes as {x0 y0 x1 y1}. Each keeps its unit beside the macro pins that it
# drives, and the decoder and equalizer compact for the spare grid.
set ::plan(macros) {u_fft.u_work u_fft.u_in1 u_fft.u_in0 u_sync.u_hist
                    u_eq.u_est u_deint.u_llr u_dec.u_chk0 u_dec.u_chk1 u_dec.u_post0 u_dec.u_post1}

# Once placed and locked, the macros stand where they are: later steps take
# their real places, since unit areas grow with repair and would move the
# computed bands
foreach name $::plan(macros) {
  set inst [$block findInst $name.u_macro]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    set box [$inst getBBox]
    set ::plan($name) [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
  }
}

proc plan_box {name} {
  lassign $::plan($name) x y orient
  set key [expr {[string match *u_in* $name] || [string match *u_chk* $name] ? "2p512" :
                 ([string match *u_est $name] || [string match *u_llr $name] ? "1p512" : "2p256")}]
  list $x $y [expr {$x + $::plan(w,$key)}] [expr {$y + $::plan(h,$key)}]
}
foreach name $::plan(macros) {
  set ::plan(box,$name) [plan_box $name]
}

lassign $::plan(box,u_fft.u_work)  - - column_x1 work_y1
lassign $::plan(box,u_fft.u_in1)   - in1_y0 - in1_y1
lassign $::plan(box,u_fft.u_in0)   - in0_y0 - in0_y1
lassign $::plan(box,u_sync.u_hist) - hist_y0 - hist_y1
lassign $::plan(box,u_dec.u_chk0)  chk_x0 - - chk_y1
lassign $::plan(box,u_dec.u_post0) post_x0 post_y0 - post_y1
lassign $::plan(box,u_eq.u_est)    est_x0 est_y0 - -

# Regions stop at the halos, which are hard blockages
set halo $::plan(halo)

# FFT: its channel, reaching east past the column for the butterflies and
# as far as west_width takes it
set west_x1 [expr {$column_x1 + 2 * $halo}]
set west_x1 [expr {$west_x1 + [west_width]}]
# Product: the two regions stop one halo short of the north band and the
# decoder group. What they then lack at the compact density they take in
# the free middle of the die, east of the input buffers' halos, the FFT
# from its channel up and the sync from its channel down, both at one
# density.
if {!$is_compact} {
  lassign $::plan(box,u_fft.u_in1) - - in1_x1 -
  lassign $::plan(box,u_fft.u_in0) - - in0_x1 -
  set west_cap [expr {$::plan(x0) + 0.48 * floor((min($est_x0, $chk_x0, $post_x0) - $halo - $::plan(x0)) / 0.48)}]
  set west_x1 [expr {min($west_x1, $west_cap)}]
  set fft_y0  [expr {$work_y1 + $halo}]
  set fft_y1  [expr {$in1_y0 - $halo}]
  set sync_y0 [expr {$in0_y1 + $halo}]
  set sync_y1 [expr {$hist_y0 - $halo}]
  set middle_x0 [expr {max($in1_x1, $in0_x1) + $halo}]
  set middle_width [expr {$west_x1 - $middle_x0}]
  set fft_box  [expr {($west_x1 - $::plan(x0)) * ($fft_y1 - $fft_y0)}]
  set sync_box [expr {($west_x1 - $::plan(x0)) * ($sync_y1 - $sync_y0)}]
  set band     [expr {$middle_width * ($sync_y0 - $fft_y1)}]
  set fft_need  [expr {max(0.0, $::plan(area,u_fft) / $compact - $fft_box)}]
  set sync_need [expr {max(0.0, $::plan(area,u_sync) / $compact - $sync_box)}]
  if {$fft_need + $sync_need > $band} {
    set west_density [expr {($::plan(area,u_fft) + $::plan(area,u_sync)) / ($fft_box + $sync_box + $band)}]
    set fft_need  [expr {min($band, max(0.0, $::plan(area,u_fft) / $west_density - $fft_box))}]
    set sync_need [expr {$band - $fft_need}]
  }
  if {$middle_width > 0 && $fft_need > 0} {
    set fft_top [plan_snap_y [expr {$fft_y1 + $fft_need / $middle_width + 1.89}]]
    set ::plan(region2,u_fft) [list $middle_x0 $fft_y1 $west_x1 [expr {min($fft_top, $sync_y0)}]]
  }
  if {$middle_width > 0 && $sync_need > 0} {
    set sync_bottom [plan_snap_y [expr {$sync_y0 - $sync_need / $middle_width - 1.89}]]
    set ::plan(region2,u_sync) [list $middle_x0 [expr {max($sync_bottom, $fft_y1)}] $west_x1 $sync_y0]
  }
}
set ::plan(region,u_fft)  [list $::plan(x0) [expr {$work_y1 + $halo}] $west_x1 [expr {$in1_y0 - $halo}]]
# Sync: the channel between the input buffers and the history memory
set ::plan(region,u_sync) [list $::plan(x0) [expr {$in0_y1 + $halo}] $west_x1 [expr {$hist_y0 - $halo}]]
# Registers: above the column, under the APB pins, and east to the north band
set ::plan(region,u_regs) [list $::plan(x0) [expr {$hist_y1 + $halo}] [expr {$est_x0 - $halo}] $::plan(y1)]
# The sync status bits that the strip reads crowd round the history
# memory's north-east corner on Metal3 (compact: two tracks over at global
# route, product: one since the two-bit LTF correlation). A second box east
# of the memory lets their registers sit beside the sync region.
set ::plan(region2,u_regs) [list [expr {$column_x1 + $halo}] [expr {$hist_y0 - $halo}] [expr {$est_x0 - $halo}] [expr {$hist_y1 + $halo}]]
# Decoder: the court between the check and posterior rows (compact: from
# one halo east of the FFT region)
set court_x0 [expr {min($chk_x0, $post_x0)}]
if {$is_compact} { set court_x0 [expr {$west_x1 + $halo}] }
set court_x1 $::plan(x1)
if {$is_compact} { set court_x1 [expr {$::plan(x1) - $::plan(out_width)}] }
set ::plan(region,u_dec)  [list $court_x0 [expr {$chk_y1 + $halo}] $court_x1 [expr {$post_y0 - $halo}]]
if {$is_compact} {
  set ::plan(region,u_out) [list $court_x1 [expr {$chk_y1 + $halo}] $::plan(x1) [expr {$post_y0 - $halo}]]
}

# Equalizer under its estimate memory, and the deinterleaver beside it under
# the LLR memory that it fills, outside the spare grid. The two meet in the
# middle of the gap between the memories, and each is as deep as its area
# needs at the compact density.
lassign $::plan(box,u_eq.u_est) - - est_x1 -
set split_x [plan_snap_x [expr {$est_x1 + $halo / 2}]]
set eq_height [expr {$::plan(area,u_eq) / (($split_x - $est_x0) * $compact)}]
set ::plan(region,u_eq) [list $est_x0 [plan_snap_y [expr {$est_y0 - $halo - $eq_height}]] $split_x [expr {$est_y0 - $halo}]]
set deint_height [expr {$::plan(area,u_deint) / (($::plan(x1) - $split_x) * $compact)}]
set ::plan(region,u_deint) [list $split_x [plan_snap_y [expr {$est_y0 - $halo - $deint_height}]] $::plan(x1) [expr {$est_y0 - $halo}]]

# Product: the output unit north of the first posterior memory, under the
# equalizer. Left free since the two-bit LTF correlation, it was placed
# against the east edge north of the second one, and its stream ran down
# the edge past that memory to the pins at the court's mouth.
if {!$is_compact} {
  lassign $::plan(box,u_dec.u_post0) - - post0_x1 -
  lassign $::plan(region,u_eq) - eq_y0 - -
  set out_y0 [expr {$post_y1 + $halo}]
  set out_y1 [expr {$eq_y0 - $halo}]
  set out_width [expr {$::plan(area,u_out) / (($out_y1 - $out_y0) * $compact)}]
  set ::plan(region,u_out) [list [plan_snap_x [expr {$post0_x1 - $out_width}]] $out_y0 $post0_x1 $out_y1]
}

# ============================================================================
# Fit
# ============================================================================
set ::plan(fits) 1
foreach unit {u_eq u_deint} {
  lassign $::plan(region,$unit) - unit_y0
  if {$unit_y0 < $post_y1 + $halo} {
    puts "plan: the $unit region ($unit_y0) runs into the posterior row ($post_y1 + halo)"
    set ::plan(fits) 0
  }
}
if {$est_x0 < $west_x1 + ($is_compact ? 0.0 : $halo)} {
  puts "plan: the north band ($est_x0) runs into the sync region ($west_x1)"
  set ::plan(fits) 0
}
if {!$is_compact && $court_x0 < $west_x1 + $halo} {
  puts "plan: the decoder court ($court_x0) runs into the FFT region ($west_x1)"
  set ::plan(fits) 0
}
if {$est_x0 < $column_x1 + $halo} {
  puts "plan: the north band ($est_x0) runs into the west column ($column_x1 + halo)"
  set ::plan(fits) 0
}
if {$chk_x0 < $column_x1 + $halo || $post_x0 < $column_x1 + $halo} {
  puts "plan: the decoder group runs into the west column"
  set ::plan(fits) 0
}

foreach unit {u_fft u_sync u_regs u_dec u_eq u_deint u_out} {
  if {![info exists ::plan(region,$unit)]} continue
  lassign $::plan(region,$unit) x0 y0 x1 y1
  set room [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {[info exists ::plan(region2,$unit)]} {
    lassign $::plan(region2,$unit) x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set ::plan(fill,$unit) [expr {$::plan(area,$unit) / $room}]
}
