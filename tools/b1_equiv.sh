#!/bin/sh
# ============================================================================
# b1_equiv.sh : eqcheck of the B1 netlist against the B1 RTL
# ============================================================================
# tools/b1_equiv.sh B1_DB STAGES_DIR RTL_FILE..
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one level below.
set -e

database=$1
stages=$2
shift 2

work=$(realpath build)/b1/equiv
rm -rf "$work"
mkdir -p "$work/inputs"

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  sram_libs="$sram_libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done

# Routed B1 netlist without the scan outputs and unused spares
DB=$database OUT=$work/inputs/b1.v \
  /usr/local/bin/laypnr -exit -no_init eco/b1_netlist.tcl > "$work/netlist.log" 2>&1

# B1 reference without the scan outputs, with the SRAMs as boxes
gatesyn ref --top jiuhua_rx --lib "$cell_lib" $(printf -- '--lib %s ' $sram_libs) \
  --remove-port scan_out --findings "$work/inputs/ref.found" \
  -o "$work/inputs/ref.v" "$@" > "$work/ref.log" 2>&1

cp -r "$stages" "$work/inputs/stages"

# Two clocks: control_rule off, so glitches and crossings stay unchecked here.
# The reference has an x where the deinterleaver queue reads past its 24
# entries (ref.found), which golden_x: dont_care lets take any value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/b1.v', 'inputs/ref.v.boxes']
verilog_design1_top: jiuhua_rx
verilog_design2_top: jiuhua_rx
liberty_files: [$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 3
hints: [inputs/stages]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${EQUIV_BUDGET:-1800}
threads: 4
JOB

cd "$work"
eqcheck --config job.yaml
