#!/bin/bash
# Register port unit test: builds the bench in Verilator and runs it from random start states.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/search/regport"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module regport_tb -Mdir "$build/obj" -o regport_tb \
  "$root/rtl/aoa_sync.sv" "$root/rtl/aoa_reset_sync.sv" "${REGPORT_RTL:-$root/rtl/aoa_regport.sv}" \
  "$root/rtl/aoa_reg_core.sv" "$root/tests/unit/regport/regport_tb.sv" > "$build/build.log" 2>&1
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
