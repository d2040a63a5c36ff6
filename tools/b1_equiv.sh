#!/bin/sh
# ============================================================================
# b1_equiv.sh : eqcheck of the B1 netlist against the B1 RTL
# ============================================================================
# tools/b1_equiv.sh WORK_DIR B1_DB SYNTH_DIR RTL_FILE..
# Two proofs make the chain, as for A0. The B1 RTL's own synthesis is proved
# against that RTL with its stages, and the routed B1 netlist against that
# synthesis, register by register. eqcheck refuses paths through a link and
# inputs in its working folder, so it runs in the real build folder with its
# inputs one level below.
set -e

work=$(realpath -m "$1")
database=$(realpath "$2")
synth=$(realpath "$3")
shift 3

rm -rf "$work"
mkdir -p "$work/rtl/inputs" "$work/layout/inputs"

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  sram_libs="$sram_libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done
liberty="[$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]"

# ============================================================================
# B1 synthesis against the B1 RTL
# ============================================================================
gatesyn ref --top jiuhua_rx --lib "$cell_lib" $(printf -- '--lib %s ' $sram_libs) \
  --findings "$work/rtl/inputs/ref.found" -o "$work/rtl/inputs/ref.v" "$@" > "$work/rtl/ref.log" 2>&1
cp "$synth/jiuhua_rx.v" "$work/rtl/inputs/synth.v"
cp -r "$synth/stages" "$work/rtl/inputs/stages"

# Two clocks: control_rule off, so glitches and crossings stay unchecked here.
# The reference holds x where the RTL reads past a range end (ref.found), so
# an x of the golden may take any value. Flops without a reset may hold what
# serves once the reset has been seen.
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/synth.v', 'inputs/ref.v.boxes']
verilog_design1_top: jiuhua_rx
verilog_design2_top: jiuhua_rx
liberty_files: $liberty
mode: replace
golden_x: dont_care
unset_registers: chosen_after_reset
coarse_cells: true
clock_gates: as_enables
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 3
hints: [inputs/stages]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
threads: 4
JOB

# ============================================================================
# Routed B1 netlist against the B1 synthesis
# ============================================================================
# The spare flop of the status bit takes the name that synthesis gave the
# RTL's register, so that the registers pair by name. Only the layout drives
# the scan outputs, so both sides lose them.
B1_STATUS_REGISTER=$(grep -o 'u_regs\.b1_status\$[A-Za-z0-9_]*' "$synth/jiuhua_rx.v" | head -1) \
DB=$database OUT=$work/layout/inputs/b1.v \
  /usr/local/bin/laypnr -exit -no_init eco/b1_netlist.tcl > "$work/layout/netlist.log" 2>&1
sed -e '1,/);/s/ scan_out,//' -e 's/^  output \[16:0\] scan_out;/  wire [16:0] scan_out;/' \
  "$synth/jiuhua_rx.v" > "$work/layout/inputs/synth.v"

cat > "$work/layout/job.yaml" <<JOB
input_paths: ['inputs/synth.v', 'inputs/b1.v']
verilog_design1_top: jiuhua_rx
verilog_design2_top: jiuhua_rx
liberty_files: $liberty
registers: paired
clock_gates: as_enables
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
threads: 4
JOB

cd "$work/rtl"
eqcheck --config job.yaml
cd "$work/layout"
eqcheck --config job.yaml
