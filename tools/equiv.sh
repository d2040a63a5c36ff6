#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of the placed netlist against the RTL
# ============================================================================
# tools/equiv.sh RESULTS_DIR STAGES_DIR RTL_FILE..
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one level below.
set -e

results=$1
stages=$2
shift 2

work=$(realpath build)/flow/equiv
rm -rf "$work"
mkdir -p "$work/inputs"

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  sram_libs="$sram_libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done

# Placed netlist without the scan outputs
DB=$results/3_place.odb OUT=$work/inputs/placed.v \
  /usr/local/bin/laypnr -exit -no_init flow/netlist.tcl > "$work/netlist.log" 2>&1

# Reference without the scan outputs, with the SRAMs as boxes
gatesyn ref --top jiuhua_rx --lib "$cell_lib" $(printf -- '--lib %s ' $sram_libs) \
  --remove-port scan_out --findings "$work/inputs/ref.found" \
  -o "$work/inputs/ref.v" "$@" > "$work/ref.log" 2>&1

cp -r "$stages" "$work/inputs/stages"

# Two clocks: control_rule off, so glitches and crossings stay unchecked here
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/placed.v', 'inputs/ref.v.boxes']
verilog_design1_top: jiuhua_rx
verilog_design2_top: jiuhua_rx
liberty_files: [$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
hints: [inputs/stages]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1200
threads: 4
JOB

cd "$work"
eqcheck --config job.yaml
