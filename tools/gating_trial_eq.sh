#!/bin/bash
# Clock gating trial with gatesyn and eqcheck: the gated aoa_reg_core against the present one
# Usage: gating_trial_eq.sh WORK [FAULT_PATCH]
# GATING_RACE (hold), GATING_EQ_THREADS (4) and GATING_EQ_WALL (600) set the jobs.
set -u

work=$1
fault=${2:-}
tools=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$tools/.." && pwd)
trial=$repo/tests/proofs/gating_trial
module=aoa_reg_core
race=${GATING_RACE:-hold}
threads=${GATING_EQ_THREADS:-4}
wall=${GATING_EQ_WALL:-600}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

stop() {
  echo "gating equivalence: FAIL: $1"
  exit 1
}

# The present module gets an unread scan_en, so that the ports of both pair.
for copy in reference gated; do
  mkdir -p "$work/$copy/rtl"
  cp "$repo/rtl/$module.sv" "$work/$copy/rtl/"
done
patch -s -p1 -d "$work/reference" < "$trial/scan_port.patch" || stop "scan_port.patch does not apply"
patch -s -p1 -d "$work/gated" < "$trial/man_addr_gate.patch" || stop "man_addr_gate.patch does not apply"
if [ -n "$fault" ]; then
  patch -s -p1 -d "$work/gated" < "$fault" || stop "$(basename "$fault") does not apply"
fi

# netlists and the word-level reference
for copy in reference gated; do
  gatesyn "$tools/gating_trial_synth.tcl" $module "$work/$copy/netlist.v" "$work/$copy/stages" "$threads" \
    "$work/$copy/rtl/$module.sv" "$repo/rtl/aoa_clock_gate.sv" > "$work/$copy/synth.log" 2>&1 \
    || { tail -20 "$work/$copy/synth.log"; stop "synthesis of the $copy copy"; }
done
gatesyn ref --top $module --lib "$lib" --findings "$work/reference/reference.v.found" \
  -o "$work/reference/reference.v" "$work/reference/rtl/$module.sv" > "$work/reference/ref.log" 2>&1 \
  || { tail -20 "$work/reference/ref.log"; stop "reference of the present RTL"; }

# The present netlist against the present RTL links the netlist reference to the RTL.
status=0
for job in present rtl netlist; do
  folder=$work/$job
  mkdir -p "$folder/in"
  case $job in
    present)
      candidate=reference; golden=rtl; label="present netlist against the RTL";;
    rtl)
      candidate=gated; golden=rtl; label="rtl reference";;
    netlist)
      candidate=gated; golden=netlist; label="netlist reference";;
  esac
  cp "$work/$candidate/netlist.v" "$folder/in/netlist.v"
  if [ $golden = rtl ]; then
    cp "$work/reference/reference.v" "$work/reference/reference.v.boxes" "$folder/in/"
    cp -r "$work/$candidate/stages" "$folder/in/stages"
  else
    cp "$work/reference/netlist.v" "$folder/in/reference.v"
  fi
  sed -e "s|@TOP@|$module|" -e "s|@LIB@|$lib|" -e "s|@RACE@|$race|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$tools/gating_trial_${golden}_job.yaml.in" > "$folder/job.yaml"

  # eqcheck refuses inputs in its own folder, so they lie one level below
  start=$(date +%s)
  (cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' "$folder/eqcheck.log" | tail -1)
  where=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$folder/eqcheck.log" | head -1)
  echo "gating equivalence: $label, race $race: ${verdict:-no verdict} (exit $code) in $seconds s${where:+, first difference at $where}"
  [ $code -eq 0 ] || status=1
done

if [ $status -eq 0 ]; then
  echo "gating equivalence: PASS"
else
  echo "gating equivalence: FAIL"
fi
exit $status
