# ============================================================================
# regions.tcl : unit placement regions
# ============================================================================
source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Halos: hard blockages 40 um round each macro, so that neither cells nor
# repair buffers land in the channels that the macro pins need. They replace
# the macro placer's soft ones, which also close the strip between the
# history memory and the north edge where the register unit belongs.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
foreach name $::plan(macros) {
  lassign $::plan(box,$name) x0 y0 x1 y1
  set halo $::plan(halo)
  odb::dbBlockage_create $block [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
    [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]
}

foreach unit {u_fft u_sync u_regs u_dec u_eq u_deint u_out} {
  if {![info exists ::plan(region,$unit)]} continue
  set region [odb::dbRegion_create $block $unit]
  lassign $::plan(region,$unit) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  if {[info exists ::plan(region2,$unit)]} {
    lassign $::plan(region2,$unit) x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group($unit) [odb::dbGroup_create $region $unit]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} continue
  if {[info exists group($unit)]} { $group($unit) addInst $inst }
}

foreach unit [array names group] {
  puts "regions: $unit [llength [$group($unit) getInsts]] cells in $::plan(region,$unit),\
    [format %.0f $::plan(area,$unit)] um2 of cells, [format %.0f%% [expr {100 * $::plan(fill,$unit)}]] of the region"
}
