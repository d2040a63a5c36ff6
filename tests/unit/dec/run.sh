#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the decoder unit bench
# ============================================================================
# Usage: run.sh [seed]
# RTL_DIR selects another copy of rtl/, BUILD_DIR another build folder, and
# SAT_LEVEL the model's saturation level (48 for revision B1).
# When FOUR_STATE_SIM holds a four-state simulator command that takes -f, --top
# and plusargs, the bench also runs there.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/dec/unit}"
seed="${1:-1}"
rtl="${RTL_DIR:-$root/rtl}"
sat_level="${SAT_LEVEL:-63}"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

mkdir -p "$build"

# Stimulus and expected results
python3 "$root/model/schedule.py" --check > "$build/schedule.log"
python3 "$here/gen_vectors.py" "$build/vectors.txt" --seed "$seed" --sat-level "$sat_level"

cat > "$build/files.f" <<FILES
+define+FUNCTIONAL
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v $cells/sg13g2_stdcell.v
-v $cells/sg13g2_udp.v
$rtl/tie_const.sv
$rtl/clock_gate.sv
$rtl/sram_2p_256x32.sv
$rtl/sram_2p_512x32.sv
$rtl/jiuhua_dec_schedule.sv
$rtl/jiuhua_dec_rotator.sv
$rtl/jiuhua_dec_delay.sv
$rtl/jiuhua_dec_cnu.sv
$rtl/jiuhua_dec_update.sv
$rtl/jiuhua_dec_syndrome.sv
$rtl/jiuhua_dec.sv
$here/tb_dec.sv
FILES

status=0

check() {
  local log="$1"
  if grep -q "^[0-9]* passed, 0 failed$" "$log"; then
    echo "$(basename "$log"): $(grep "passed, .* failed$" "$log" | tail -1)"
  else
    echo "$(basename "$log"): FAILED"
    status=1
  fi
}

# Verilator, as the sign-off flow builds it
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_dec -Mdir "$build/obj_verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1
(cd "$build" && ./obj_verilator/Vtb_dec +vectors="$build/vectors.txt" +verilator+seed+"$seed") \
  > "$build/verilator.log" 2>&1 || true
check "$build/verilator.log"

# Four-state simulation
if [[ -n "${FOUR_STATE_SIM:-}" ]]; then
  (cd "$build" && $FOUR_STATE_SIM -f "$build/files.f" --timescale 1ns/1ps --top tb_dec \
    +vectors="$build/vectors.txt") > "$build/four_state.log" 2>&1 || true
  check "$build/four_state.log"
fi

exit $status
