#!/bin/bash
# Sequential equivalence of the gated aoa_reg_core with the present one, by SBY
# Usage: gating_prove.sh WORK [FAULT_PATCH]
set -u

work=$1
fault=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
module=aoa_reg_core

rm -rf "$work"
mkdir -p "$work/rtl"
work=$(cd "$work" && pwd)

# gated copy
cp "$repo/rtl/$module.sv" "$work/rtl/$module.sv"
patch -s -p1 -d "$work" < "$here/man_addr_gate.patch" || { echo "gating proof: FAIL: gate patch does not apply"; exit 1; }
if [ -n "$fault" ]; then
  patch -s -p1 -d "$work" < "$fault" || { echo "gating proof: FAIL: $(basename "$fault") does not apply"; exit 1; }
fi

status=0
for reading in clock enable; do
  folder=$work/$reading
  mkdir -p "$folder"

  GATING_TOP=$module GATING_READING=$reading GATING_OUT=$folder/miter.il \
  GATING_REFERENCE=$repo/rtl/$module.sv GATING_GATED=$work/rtl/$module.sv \
  GATING_LIBRARY="$repo/rtl/aoa_clock_gate.sv $here/sg13g2_slgcp_1.sv" \
    yosys -q -y "$here/gating_miter.py" > "$folder/miter.log" 2>&1
  if ! grep -q '^gating miter: .* reading' "$folder/miter.log"; then
    echo "gating proof: FAIL: no miter for the $reading reading"; tail -5 "$folder/miter.log"; status=1; continue
  fi
  sed -n "s/^gating miter: /gating proof: miter, /p" "$folder/miter.log"

  cp "$here/$reading.sby" "$folder/"
  for task in $(sed -n '/^\[tasks\]/,/^\[/{/^[a-z]/p}' "$here/$reading.sby"); do
    start=$(date +%s)
    (cd "$folder" && sby -f "$reading.sby" "$task" > "$task.log" 2>&1)
    seconds=$(( $(date +%s) - start ))
    verdict=$(cut -d' ' -f1 "$folder/${reading}_$task/status" 2>/dev/null)
    engine=$(sed -n "s/.*summary: engine_0 (\(.*\)) returned.*/\1/p" "$folder/$task.log" | head -1)
    failed=$(sed -n 's/.*failed assertion miter\.\([^ ]*\) at *step \([0-9]*\).*/\1 at step \2/p' "$folder/$task.log" | head -1)
    echo "gating proof: $reading reading, ${engine:-$task}: ${verdict:-ERROR} in $seconds s${failed:+, $failed}"
    [ "$verdict" = PASS ] || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "gating proof: PASS"
else
  echo "gating proof: FAIL"
fi
exit $status
