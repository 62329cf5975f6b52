#!/bin/bash
# One eqcheck run of the metal-only change: the RTL of FILE_LIST as the
# reference, against LAYOUT (a database or a DEF) without its scan outputs.
# Usage: calhold_eq.sh FOLDER FILE_LIST LAYOUT STAGES [STAGES ...]
# LAYOUT is a database, a DEF or a Verilog netlist; every STAGES folder of a
# synthesis is given to the checker as hints.
# Writes FOLDER/exit with eqcheck's exit code and prints its verdict line.
set -u
folder=$1
files=$2
layout=$3
shift 3
stages=("$@")
repo=$(cd "$(dirname "$0")/.." && pwd)
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL:-1800}
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$cell_lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libs+=("$sram_lib/${macro}_slow_1p08V_125C.lib")
done

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(cd "$folder" && pwd -P)
echo 5 > "$folder/exit"

lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top aoa "${lib_options[@]}" --remove-port scan_out --findings "$folder/in/reference.v.found" \
  -o "$folder/in/reference.v" -f "$files" > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; echo "calhold eq: reference failed"; exit 1; }
EQ_LAYOUT=$layout EQ_NETLIST=$folder/in/netlist.v laypnr -exit "$repo/tools/eq_netlist.tcl" > "$folder/netlist.log" 2>&1 \
  || { tail -20 "$folder/netlist.log"; echo "calhold eq: netlist failed"; exit 1; }
hints=()
for index in "${!stages[@]}"; do
  cp -r "${stages[$index]}" "$folder/in/stages$index"
  hints+=("'in/stages$index'")
done

lib_list=$(printf "'%s', " "${libs[@]}")
hint_list=$(IFS=,; echo "${hints[*]}")
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  -e "s|^hints: .*|hints: [${hint_list//,/, }]|" "$repo/tools/eqcheck_job.yaml.in" > "$folder/job.yaml"
cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1
echo $? > exit
grep 'Verdict:' eqcheck.log | cut -c1-400
exit 0
