#!/bin/sh
# ============================================================================
# equiv_units.sh : unit-level gatesyn synthesis and eqcheck against RTL
# ============================================================================
# tools/equiv_units.sh WORK_DIR MODULE..
# Each unit is synthesized alone with the settings of tools/synth.tcl and
# proved against its RTL with the stages of its own run. The block is too
# large for one proof against the RTL. eqcheck refuses paths through a link
# and inputs in its working folder, so each unit runs in the real build
# folder with its inputs one level below.
set -e

work=$(realpath -m "$1")
shift
repo=$(pwd)
rtl_files=$(ls "$repo"/rtl/*.sv)

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  sram_libs="$sram_libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done
liberty="[$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]"

for unit in "$@"; do
  dir=$work/$unit
  rm -rf "$dir"
  mkdir -p "$dir/inputs"

  # Clocks and resets of the unit
  clocks=clk
  resets="rst_n: 0"
  if grep -q "input  *logic  *pclk," "$repo/rtl/$unit.sv"; then
    clocks="clk, pclk"
    resets="clk_rst_n: 0, pclk_rst_n: 0"
  fi

  # ==========================================================================
  # Synthesis of the unit alone
  # ==========================================================================
  {
    for clock in $(echo "$clocks" | tr -d ,); do
      echo "create_clock -name $clock -period 8.51 [get_ports $clock]"
    done
  } > "$dir/unit.sdc"

  cat > "$dir/synth.tcl" <<TCL
set_thread_count 4
read_liberty $cell_lib
$(for lib in $sram_libs; do echo "read_liberty $lib"; done)
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}

read_rtl -top $unit $(echo $rtl_files)

set_design_rules -same_polarity
set_register_policy keep
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
read_sdc $dir/unit.sdc
set_dont_touch [get_cells -hierarchical -quiet {*u_icg}]

set tie_cells [get_cells -hierarchical -quiet {*g_bit*u_tie}]
if {[llength \$tie_cells] > 0} {
  set_dont_touch \$tie_cells
  set_dont_touch [get_nets -of_objects \$tie_cells]
}

synthesize -effort medium -stages $dir/inputs/stages
write_hints $dir/inputs/stages
write_netlist -flat -paths $dir/inputs/synth.v
report_design_area > $dir/area.rpt
TCL
  start=$(date +%s)
  gatesyn "$dir/synth.tcl" > "$dir/synth.log" 2>&1
  echo "$unit synthesis $(( $(date +%s) - start )) s" >> "$work/times.txt"

  # ==========================================================================
  # Reference and proof
  # ==========================================================================
  gatesyn ref --top "$unit" --lib "$cell_lib" $(printf -- '--lib %s ' $sram_libs) \
    --findings "$dir/inputs/ref.found" -o "$dir/inputs/ref.v" $rtl_files > "$dir/ref.log" 2>&1

  # A single clock keeps the control rule. The reference holds x where the
  # RTL reads past a range end, so an x of the golden may take any value.
  control=""
  if [ "$clocks" != clk ]; then
    control="control_rule: off"
  fi
  cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/synth.v', 'inputs/ref.v.boxes']
verilog_design1_top: $unit
verilog_design2_top: $unit
liberty_files: $liberty
mode: replace
golden_x: ${GOLDEN_X:-dont_care}
unset_registers: chosen_after_reset
coarse_cells: true
clock_gates: as_enables
clock: [$clocks]
$control
reset: {$resets}
reset_cycles: 3
hints: [inputs/stages]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${BUDGET_S:-1200}
threads: 4
JOB

  start=$(date +%s)
  status=0
  (cd "$dir" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
  echo "$unit eqcheck exit $status $(( $(date +%s) - start )) s" >> "$work/times.txt"
done
