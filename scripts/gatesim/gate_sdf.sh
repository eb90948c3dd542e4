#!/bin/sh
# Scan shift and memory BIST of the final netlist in Icarus with SDF delays
# Usage: gate_sdf.sh [--case tests/cases/FILE] [--corners "slow fast"] [--parts "shift bist"]
#                    [--order STITCH_RECORD] [NETLIST]
# A case ending in .tcl edits the netlist, one ending in .py edits the SDF.
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "GATE_SDF FAIL ($1)"
  exit 1
}

case_file=""
corners="slow fast"
parts="shift bist"
order=""
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_file=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --parts) parts=$2; shift 2 ;;
    --order) order=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
netlist=${1:-build/flow/results/ihp-sg13g2/zeballos_cwe/${FLOW_VARIANT:-base}/6_final.v}
results=$(dirname "$netlist")
order=${order:-$results/scan_chains.txt}
database=${GATESIM_DB:-$results/6_final.odb}
parasitics=${GATESIM_SPEF_DIR:-build/views}
# SDF files are kept between runs in their own folder, so that cases reuse them.
out=${GATESIM_DIR:-build/gatesim}/${GATESIM_NAME:-gate_sdf}
sdf_dir=${GATESIM_DIR:-build/gatesim}/sdf
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=${GATESIM_KIT:-build/flow/kit}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$order" "$database"; do
  [ -f "$file" ] || fail "no $file"
done
for corner in $corners; do
  [ -f "$parasitics/zeballos_cwe_$corner.spef" ] || fail "no $parasitics/zeballos_cwe_$corner.spef"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out/models" "$sdf_dir"
rm -f "$out"/chains.args "$out"/edited.v "$out"/sim_*.vvp "$out"/*.log "$out"/tiled_*
start=$(date +%s)

netlist_case=""
sdf_case=""
case $case_file in
  "") ;;
  *.tcl) netlist_case=$case_file ;;
  *.py) sdf_case=$case_file ;;
  *) fail "case $case_file is neither .tcl nor .py" ;;
esac

# Chains traced from scan_in to scan_out, on the edited netlist where a case
# edits it
GATESIM_NETLIST=$netlist GATESIM_OUT=$out GATESIM_ORDER=$order GATESIM_CASE=$netlist_case \
  GATESIM_EDITED=$out/edited.v FLOW_HOME=$flow_home \
  openroad -no_init -threads 1 -exit scripts/gatesim/scan_chains.tcl > "$out/trace.log" 2>&1
trace_status=$?
grep -E "^(case|MISS|chains|[0-9]+ misses)" "$out/trace.log"
if [ $trace_status -ne 0 ] || [ ! -f "$out/chains.args" ]; then
  tail -n 5 "$out/trace.log"
  fail "trace stopped with exit $trace_status"
fi
misses=$(sed -n 's/^\([0-9]*\) misses$/\1/p' "$out/trace.log")
[ -n "$misses" ] || fail "trace gave no count of misses"
[ -n "$netlist_case" ] && netlist=$out/edited.v

# Kit models at 1 ps, since the kit's 10 ps precision rounds every SDF delay
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=""
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "no $file"
  sed 's|`timescale *1ns */ *10ps|`timescale 1ns/1ps|' "$file" > "$out/models/$(basename "$file")" || fail "model copy"
  models="$models $out/models/$(basename "$file")"
done

# SDF of each corner from the database, then netlist and SDF cut into tiles
for corner in $corners; do
  sdf=$sdf_dir/zeballos_cwe_$corner.sdf
  locations=$sdf_dir/locations_$corner.txt
  if [ ! -f "$sdf" ] || [ ! -f "$locations" ] || [ "$database" -nt "$sdf" ] \
      || [ "$parasitics/zeballos_cwe_$corner.spef" -nt "$sdf" ]; then
    PLATFORM_DIR=$flow_home/platforms/ihp-sg13g2 VIEWS_KIT=$kit VIEWS_DB=$database \
      VIEWS_SDC=constraints/zeballos_cwe.sdc VIEWS_CORNER=$corner VIEWS_SPEF=$parasitics/zeballos_cwe_$corner.spef \
      GATESIM_SDF=$sdf GATESIM_LOCATIONS=$locations \
      openroad -no_init -no_splash -threads 1 -exit scripts/gatesim/write_sdf.tcl > "$sdf_dir/write_$corner.log" 2>&1
    grep "^GATESIM SDF" "$sdf_dir/write_$corner.log" || { tail -n 5 "$sdf_dir/write_$corner.log"; fail "SDF of $corner"; }
  fi
  annotated=$sdf
  if [ -n "$sdf_case" ]; then
    annotated=$out/case_$corner.sdf
    python3 "$sdf_case" "$sdf" "$order" "$annotated" || fail "SDF case $sdf_case"
  fi
  python3 scripts/gatesim/sdf_netlist.py ${netlist_case:+--edited} --netlist "$netlist" --sdf "$annotated" \
    --locations "$locations" --models $models \
    --out-netlist "$out/tiled_$corner.v" --out-sdf "$out/tiled_$corner.sdf" > "$out/tiles_$corner.log" 2>&1
  status=$?
  cat "$out/tiles_$corner.log"
  [ $status -eq 0 ] || fail "tiles of $corner"
done

# One netlist serves both corners, since the tiles follow the locations alone.
first=$(echo $corners | cut -d " " -f 1)
for corner in $corners; do
  cmp -s "$out/tiled_$first.v" "$out/tiled_$corner.v" || fail "tiled netlists of $first and $corner differ"
done

# OpenSTA writes each delay as early::late. The slow corner runs on the late
# values and the fast corner, where hold binds, on the early ones.
for corner in $corners; do
  case $corner in
    slow) choice=max ;;
    fast) choice=min ;;
    *) fail "no delay choice for corner $corner" ;;
  esac
  iverilog -g2005 -gspecify -ginterconnect -T$choice -s zeballos_cwe_sdf_tb -o "$out/sim_$corner.vvp" \
    tb/gate/zeballos_cwe_sdf_tb.v "$out/tiled_$first.v" $models > "$out/compile_$corner.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -v "Timing checks are not supported\|ifnone with an edge" "$out/compile_$corner.log" | tail -n 20
    fail "compile"
  fi
done
echo "compiled in $(( $(date +%s) - start )) s"

# Two simulations at a time, each on one thread
run_part() {
  corner=$1
  part=$2
  log=$out/${part}_$corner.log
  arguments="+test=$part +sdf=$out/tiled_$corner.sdf"
  [ "$part" = shift ] && arguments="$arguments $(cat "$out/chains.args")"
  part_start=$(date +%s)
  timeout "${GATESIM_TIME_LIMIT:-5400}" vvp -n "$out/sim_$corner.vvp" $arguments > "$log" 2>&1
  echo "exit $? after $(( $(date +%s) - part_start )) s" >> "$log"
}
# The shift runs are the long ones, so they go first.
jobs=""
for part in $parts; do
  for corner in $corners; do
    jobs="$jobs $corner:$part"
  done
done
running=0
for job in $jobs; do
  run_part "${job%%:*}" "${job#*:}" &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait
    running=0
  fi
done
wait

reasons=""
if [ "$misses" -eq 1 ]; then
  reasons="1 miss in the netlist trace"
elif [ "$misses" -gt 1 ]; then
  reasons="$misses misses in the netlist trace"
fi
for job in $jobs; do
  corner=${job%%:*}
  part=${job#*:}
  log=$out/${part}_$corner.log
  # Icarus reports each SDF entry that it cannot place. Any of them fails
  # the run, apart from the timing checks that Icarus does not have.
  sdf_errors=$(grep -c "^SDF ERROR\|VPI error" "$log")
  grep -E "^(annotated|chain|BIST|GATE_SDF|exit)" "$log" | sed "s/^/$corner $part: /"
  grep -m 5 "^SDF ERROR\|VPI error" "$log" | sed "s/^/$corner $part: /"
  status=$(sed -n 's/^exit \([0-9]*\) after.*/\1/p' "$log")
  result=$(sed -n 's/^GATE_SDF \(PASS\)$/\1/p; s/^GATE_SDF FAIL (\(.*\))$/\1/p' "$log" | tail -n 1)
  if [ "$status" = 124 ]; then
    result="time limit"
  elif [ "$status" != 0 ]; then
    result="vvp exit $status"
  fi
  [ -n "$result" ] || result="no result from the simulation"
  [ "$sdf_errors" -eq 0 ] || result="${result:+$result, }$sdf_errors SDF errors"
  [ "$result" = PASS ] || reasons="${reasons:+$reasons, }$corner $part: $result"
done
echo "run time $(( $(date +%s) - start )) s"
[ -z "$reasons" ] || fail "$reasons"
echo "GATE_SDF PASS"
