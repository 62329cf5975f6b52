#!/bin/bash
# Sequential equivalence of one gated module with its release 1.2 RTL, or a
# consumer proof of one module against itself, by SBY
# Usage: gating_prove.sh MODULE WORK [FAULT_PATCH], with the module's settings
# from gating.mk in the environment. The last line printed is the verdict.
set -u

module=$1
work=$2
fault=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
release=${GATING_RELEASE:-ef92149}
engine=${GATING_ENGINE:-pdr}
limit=${GATING_LIMIT:-900}
kind=${GATING_KIND:-miter}
top=${GATING_TOP:-$module}
invariants=$here/$module.invariants.sv
qualified=$here/$module.outputs
started=$(date +%s)

verdict() {
  echo "gating proof: $module${fault:+ with $(basename "$fault" .patch)}: $1, $engine, $(( $(date +%s) - started )) s${2:+, $2}"
  [ "$1" = PASS ] && exit 0
  exit 1
}

rm -rf "$work"
mkdir -p "$work/gated"
work=$(cd "$work" && pwd)

# both copies
# A consumer proof reads the working RTL, with its wrong copy's patch, in both.
if [ "$kind" = consumer ]; then
  reference=$work/gated
else
  reference=$work/reference
  mkdir -p "$reference"
  git -C "$repo" archive "$release" rtl | tar -x -C "$work/reference" || verdict FAIL "release $release not read"

  # CTRL.cal_hold came after the gates. The reference gets the same change, so
  # that the proof still compares the gates alone.
  patch -s -p1 --fuzz=0 -d "$reference" < "$here/release12_cal_hold.patch" > "$work/reference.log" 2>&1 ||
    verdict FAIL "release12_cal_hold.patch does not apply to release $release"

  # The 153.6 MHz retiming of a module, where it moved registers or cycles, is
  # given to its reference too, so that the proof still compares the gates alone.
  if [ -n "${GATING_REFERENCE_PATCH:-}" ]; then
    patch -s -p1 --fuzz=0 -d "$reference" < "$here/$GATING_REFERENCE_PATCH" >> "$work/reference.log" 2>&1 ||
      verdict FAIL "$GATING_REFERENCE_PATCH does not apply to release $release"
  fi
fi
cp -r "$repo/rtl" "$work/gated/" || verdict FAIL "working RTL not copied"
if [ -n "$fault" ]; then
  patch -s -p1 --fuzz=0 -d "$work/gated" < "$fault" > "$work/patch.log" 2>&1 ||
    verdict FAIL "$(basename "$fault") does not apply"
fi

# Each module of an equivalence proof must hold more gates than its release 1.2 copy.
[ "$kind" = consumer ] || for file in $GATING_GATED; do
  before=$(grep -cE '^\s*aoa_clock_gate\b' "$work/reference/rtl/$file")
  after=$(grep -cE '^\s*aoa_clock_gate\b' "$work/gated/rtl/$file")
  [ "$after" -gt "$before" ] || verdict FAIL "$file is not gated ($after gates, $before in release 1.2)"
done

list() {
  for file in aoa_pkg.sv $GATING_FILES; do printf '%s ' "$1/rtl/$file"; done
  for file in ${GATING_WRAPPER:-}; do printf '%s ' "$here/$file"; done
}

# build FOLDER MODE GATED_COPY: the model for SBY in FOLDER/miter.il
build() {
  mkdir -p "$1"
  GATING_TOP=$top GATING_MODE=$2 GATING_REFERENCE=$(list "$reference") GATING_GATED=$(list "$3") \
  GATING_INVARIANTS=$([ -f "$invariants" ] && echo "$invariants") \
  GATING_QUALIFIED=$([ -f "$qualified" ] && [ "$2" != invariants ] && echo "$qualified") \
  GATING_CELLS="$repo/tests/proofs/sram_models.sv $repo/tb/models/sg13g2_slgcp_1.v" \
  GATING_LIST=${GATING_LIST:-$repo/tests/power/gates.list} GATING_OUT=$1/miter.il GATING_REPORT=$1/pairs.txt \
    timeout -k 10 600 yosys -q -y "$here/gating_miter.py" > "$1/miter.log" 2>&1
  if ! grep -q '^gating miter: [0-9a-z]' "$1/miter.log" || grep -q '^gating miter: FAIL' "$1/miter.log"; then
    reason=$(grep -m 1 '^gating miter: FAIL' "$1/miter.log" | sed 's/^gating miter: FAIL: //')
    verdict FAIL "no model: ${reason:-see $1/miter.log}"
  fi
  sed -n "s/^gating miter: /gating proof: $module, /p" "$1/miter.log"
}

# prove FOLDER ENGINE: SBY on FOLDER/miter.il, the result in FOLDER/proof/status
prove() {
  case $2 in
    pdr)
      # Yosys's sim pass replays a counterexample and checks that it fails.
      # The SMT replay ran for more than five minutes on the accumulator's 552 steps.
      # Where a witness is still turned into a trace, z3 does it, because the
      # installed Yices can pass a false property on sums wider than 32 bits.
      options="vcd_sim on
aigsmt z3"
      engines="abc pdr" ;;
    induction)
      options="depth ${GATING_DEPTH:-4}"
      engines="smtbmc z3" ;;
    *)
      verdict FAIL "unknown engine $2" ;;
  esac
  printf '%s\n' "[options]" "mode prove" "$options" "timeout $limit" "" "[engines]" "$engines" "" \
    "[script]" "read_rtlil miter.il" "prep -top miter" "" "[files]" "$1/miter.il" > "$1/proof.sby"
  timeout -k 10 $(( limit + 120 )) sby -f -j 1 -d "$1/proof" "$1/proof.sby" > "$1/sby.log" 2>&1
  status=$(cut -d' ' -f1 "$1/proof/status" 2>/dev/null)
  failed=$(grep -m 1 'summary: *failed assertion' "$1/sby.log" | sed 's/.*failed assertion miter\.\\\?\([^ ]*\) .*/\1/')
  step=$(grep -m 1 'summary: *failed assertion' "$1/sby.log" | grep -o 'step [0-9]*')
  failed=${failed:+$failed${step:+ at $step}}
  trace=$(sed -n 's/.*summary: counterexample trace[^:]*: *\(.*\)/\1/p' "$1/sby.log" | head -1)
}

# Invariants of release 1.2, where the module needs them, are proved first by
# induction on the reference alone. A wrong copy leaves the reference as it is.
if [ -f "$invariants" ] && [ -z "$fault" ]; then
  build "$work/invariants" invariants "$work/reference"
  prove "$work/invariants" induction
  [ "$status" = PASS ] || verdict FAIL "invariants of release 1.2 not proved: ${status:-no result}${failed:+, $failed}"
  echo "gating proof: $module, invariants of release 1.2 proved by induction"
fi

build "$work/miter" "$kind" "$work/gated"
prove "$work/miter" "$engine"
case $status in
  PASS)
    verdict PASS ;;
  FAIL)
    verdict FAIL "${failed:-an assertion} failed, trace ${trace:-none}" ;;
  *)
    verdict FAIL "${status:-no result}${failed:+, $failed} (log $work/miter/sby.log)" ;;
esac
