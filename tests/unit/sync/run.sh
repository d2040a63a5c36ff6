#!/bin/sh
# ============================================================================
# run.sh : build and run the synchronizer unit testbench in Verilator
# ============================================================================
# Usage: [MODEL=file] tests/unit/sync/run.sh, from the repository root
set -e

# MODEL names another copy of the synchronizer model for the expected outputs
build=${BUILD:-build/sync}
python3 tests/unit/sync/gen_vectors.py --out $build/vectors ${MODEL:+--model $MODEL}

for channels in 8 7 6; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sync -GCHANNELS=$channels \
    --Mdir $build/obj_$channels -o tb_sync -f tests/unit/sync/sync.f > $build/build_$channels.log 2>&1
done

status=0
for run in "8 main burst" "8 main even" "8 main random" "8 reset even" "8 enable random" "8 toggle burst" "8 toggle random" "6 six burst" "8 cfg burst" "8 cfg even" "8 cfg random" "8 echo burst" "8 echo random" "6 echo6 burst" "8 sidelobe burst" "8 sidelobe4 random" "8 strong burst" "8 floor random" "8 floor2 burst" "8 fixed burst" "8 fixed2 random" "6 fixed6 even" "8 random burst" "8 random2 random" "6 random6 burst" "7 fixed7 random" "7 random7 even" \
    "8 paths burst" "8 paths2 even" "7 paths7 random" "6 paths6 burst" "8 random30 random" \
    "8 random20 burst" "8 random16 even" "7 mixed7 burst" "6 mixed6 random" \
    "8 far burst" "8 far2 even" "7 far7 random" "6 far6 burst" "8 random4_30 random" \
    "8 random4_24 burst" "8 random4_20 even" "8 random4_16 random" "7 mixed4_7 burst" \
    "6 mixed4_6 even" "8 strong4_30 burst" "8 strong4_16 even" "7 strong4_7 random" \
    "6 strong4_6 burst"; do
  set -- $run
  if ! $build/obj_$1/tb_sync +vectors=$build/vectors/$2 +pattern=$3 > $build/run_$2_$3.log 2>&1; then
    status=1
  fi
  grep -E "RESULT|ERROR|TIMING|passed" $build/run_$2_$3.log
done
exit $status
