# ============================================================================
# views.tcl : hand-off views of a routed layout
# ============================================================================
# VIEW is a mode (func, shift) or a corner (slow, typ, fast). Each gets a
# session of its own, because a timing model written with several corners
# loaded takes the slow clock-to-output at the fast corner.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view     $::env(VIEW)
set views    $::env(VIEWS)
set work     $::env(VIEWS_WORK)

# Libraries
set corner    [expr {$view in {func shift} ? "slow" : $view}]
set condition [dict get {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m40C} $corner]
set sram_lib  [dict get {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m55C} $corner]

set libraries [list $platform/lib/sg13g2_stdcell_$condition.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram/lib/${macro}_$sram_lib.lib
}
foreach library $libraries { read_liberty $library }

# The view check times the ports again with the same libraries
set channel [open $work/$view.libraries w]
puts $channel [join $libraries \n]
close $channel

read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]

# ============================================================================
# Modes: constraints as read, abstract and netlist
# ============================================================================
# The committed constraints place port budgets at the mean clock arrival
# through the sign-off helper. Written back, they name the reference pins
# and the slow library, and need no helper.
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $views/jiuhua_rx_$view.sdc
  if {$view eq "shift"} { exit }

  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/jiuhua_rx.v

  # Abstract
  write_abstract_lef -bloat_occupied_layers $work/abstract.lef

  # TopMetal1 holds only the supply straps, so its obstruction is cut down
  # to them. The chip can then route TopMetal1 between the straps.
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend straps [format "     RECT  %g %g %g %g ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} { error "no TopMetal1 straps in $::env(RESULTS)/6_final.odb" }

  set channel [open $work/abstract.lef]
  set text [read $channel]
  close $channel
  set at [string first "\n  OBS\n" $text]
  set pins [string range $text 0 $at]
  set obstructions [string range $text [expr {$at + 1}] end]
  set count [regsub {    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $obstructions \
    "    LAYER TopMetal1 ;\n[join $straps \n]\n" obstructions]
  if {$at < 0 || $count != 1} { error "no TopMetal1 obstruction in $work/abstract.lef" }
  set channel [open $views/jiuhua_rx.lef w]
  puts -nonewline $channel $pins$obstructions
  close $channel
  exit
}

# ============================================================================
# Corners: parasitics and timing model
# ============================================================================
# The model is written from a copy of the functional constraints without
# set_driving_cell, which names the slow library and would count its buffer
# into every arc of the model.
set channel [open $views/jiuhua_rx_func.sdc]
set text [read $channel]
close $channel
set sdc $work/func_$corner.sdc
set channel [open $sdc w]
puts $channel [regsub -all -line {^set_driving_cell (.*\\\n)*.*$} $text {}]
close $channel
read_sdc $sdc

# Each corner takes the SPEF of the sign-off run, and the view ships that
# file as it is. The platform's own extraction is not scaled per corner and
# differs in via resistance, so a slow model written from it was faster than
# the timing that was signed off.
set spef $::env(SIGNOFF_DIR)/parasitics/$condition.spef
if {![file exists $spef]} { error "no sign-off SPEF $spef" }
read_spef $spef

# Only drivers without a load may lack parasitics (spare cells, unused
# outputs and ports). A loaded one means the SPEF is of another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "no annotation report for $spef"
}
if {$partial > 0} { error "$partial drivers partly annotated by $spef" }
set loaded {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set term [$block findITerm $name]
  if {$term eq "NULL"} { set term [$block findBTerm $name] }
  if {$term eq "NULL"} { error "unannotated driver $name is not in the layout" }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded $name }
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers have no parasitics in $spef (first [lindex $loaded 0])"
}

file copy -force $spef $views/jiuhua_rx_$corner.spef
write_timing_model -library_name jiuhua_rx_$corner $views/jiuhua_rx_$corner.lib
