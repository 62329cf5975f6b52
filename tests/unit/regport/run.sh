#!/bin/bash
# Register port unit test: builds the bench in Verilator and runs it from random start states.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${REGPORT_BUILD:-$root/build/search/regport}"
mkdir -p "$build"

# The slow reads take their timing from the frame, so the bench uses the top's lane count.
lanes="$(sed -n 's/^ *parameter int NUM_LANES *= *\([0-9]\+\).*/\1/p' "$root/rtl/aoa.sv" | head -1)"
if [ -z "$lanes" ]; then
  echo "FAIL: no NUM_LANES default in rtl/aoa.sv"
  exit 1
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -GNUM_LANES="$lanes" \
  --top-module regport_tb -Mdir "$build/obj" -o regport_tb \
  "$root/rtl/aoa_sync.sv" "$root/rtl/aoa_reset_sync.sv" "${REGPORT_RTL:-$root/rtl/aoa_regport.sv}" \
  "$root/tb/models/sg13g2_slgcp_1.v" "$root/rtl/aoa_clock_gate.sv" \
  "$root/rtl/aoa_reg_core.sv" "$root/tests/unit/regport/regport_tb.sv" > "$build/build.log" 2>&1 || {
  echo "FAIL: the bench does not build (see $build/build.log)"
  tail -20 "$build/build.log"
  exit 1
}

echo "NUM_LANES $lanes"
status=0
for seed in 1 2 3 4; do
  "$build/obj/regport_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$build/run_$seed.log" 2>&1 || true
  if grep -q "REGPORT UNIT TEST PASS" "$build/run_$seed.log"; then
    echo "PASS seed $seed"
  else
    echo "FAIL seed $seed"
    grep -m 10 "ERROR\|FAIL" "$build/run_$seed.log" || tail -5 "$build/run_$seed.log"
    status=1
  fi
done
exit $status
