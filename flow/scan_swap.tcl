# ============================================================================
# scan_swap.tcl : every flop to its scan twin
# ============================================================================
# Runs once the floorplan stands and before the power grid. The scan input
# stays open until stitching, after the first global placement. Clock gates
# that synthesis inferred get scan_en on SCE like the unit gates.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]

# The twins have two pins more, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> flop]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
  incr gates
}

puts "scan_swap: $swapped flops swapped, $gates clock gates moved to scan_en"
