#!/bin/sh
# Lockstep runs: the testbench drives the gated design and a twin built with
# REGION_GATES = 0, and every port and region register must agree in every
# cycle. The region gates must stay closed in the quiet windows that three of
# the runs print (tb/lockstep/check_windows.py). Optional argument: a sed
# script from tests/cases/ applied to one RTL file, named on its first line
# as "# file: rtl/NAME.sv"; the run must then fail.
set -u
cd "$(dirname "$0")/../.." || exit 1

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi

out=build/tb/lockstep
rm -rf "$out"
mkdir -p "$out/rtl"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if ! python3 tb/lockstep/region_registers.py --check; then
  echo "LOCKSTEP FAIL (register list out of date)"
  exit 1
fi

python3 - "$out" <<'PY' || exit 1
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
out = sys.argv[1]
open(out + "/files", "w").write("\n".join(design["files"]) + "\n")
open(out + "/bench_files", "w").write("\n".join(bench["files"]) + "\n")
open(out + "/timescale", "w").write(bench["timescale"] + "\n")
PY

# RTL copy, with the case applied
for file in $(cat "$out/files"); do
  cp "$file" "$out/rtl/"
done
if [ $# -gt 0 ]; then
  target=$(sed -n 's/^# file: //p' "$1" | head -1)
  if [ -z "$target" ] || [ ! -f "$out/rtl/$(basename "$target")" ]; then
    echo "LOCKSTEP FAIL (case $1 names no RTL file)"
    exit 1
  fi
  cp "$out/rtl/$(basename "$target")" "$out/original.sv"
  sed -f "$1" "$out/original.sv" > "$out/rtl/$(basename "$target")"
  if cmp -s "$out/original.sv" "$out/rtl/$(basename "$target")"; then
    echo "LOCKSTEP FAIL (case $1 changed nothing)"
    exit 1
  fi
fi

rtl=""
for file in $(cat "$out/files"); do
  rtl="$rtl $out/rtl/$(basename "$file")"
done
verilator --binary --timing -j "${LOCKSTEP_JOBS:-3}" --timescale "$(cat "$out/timescale")" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --Mdir "$out/obj" --top-module zeballos_cwe_tb -o bench -Itb -Itb/lockstep \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/gate/sg13g2_slgcp_1.v \
  $rtl $(cat "$out/bench_files") tb/lockstep/cwe_lockstep.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m 10 "%Error" "$out/build.log"
  echo "LOCKSTEP FAIL (build)"
  exit 1
fi

# Runs, up to three at a time
index=0
: > "$out/runs"
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  index=$((index + 1))
  printf '%s\t%s\n' "$index" "$plusargs" >> "$out/runs"
done < "${LOCKSTEP_PLUSARGS:-tb/lockstep/plusargs}"
if [ $index -eq 0 ]; then
  echo "LOCKSTEP FAIL (no runs)"
  exit 1
fi
# shellcheck disable=SC2016
cut -f 1 "$out/runs" | xargs -P "${LOCKSTEP_JOBS:-3}" -I {} sh -c '
  plusargs=$(sed -n "{}p" "$1/runs" | cut -f 2)
  timeout 600 "$1/obj/bench" $plusargs +period_ns=7.35 > "$1/run_{}.log" 2>&1
  echo $? > "$1/run_{}.status"' sh "$out"

# Every run must pass with no mismatch. A run listed in tb/lockstep/misses
# is a known miss: it is still run, and it must still fail.
failed=0
misses=0
checks=0
while IFS="$(printf '\t')" read -r number plusargs; do
  log="$out/run_$number.log"
  status=$(cat "$out/run_$number.status" 2>/dev/null || echo missing)
  summary=$(grep -m 1 "^LOCKSTEP [0-9]* cycles" "$log")
  listed=$(grep -v "^#" tb/lockstep/misses | cut -f 1 | grep -c -x -F -e "$plusargs")
  if [ "$status" != 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log" \
      || ! echo "$summary" | grep -q " 0 port and 0 register mismatches"; then
    if [ "$listed" -gt 0 ]; then
      echo "miss  $plusargs (listed): $(grep -m 1 "ERROR\|%Error\|BENCH FAIL" "$log")"
      misses=$((misses + 1))
    else
      echo "fail  $plusargs (exit $status): $(grep -m 1 "ERROR\|%Error\|BENCH FAIL" "$log")"
      failed=$((failed + 1))
    fi
  elif [ "$listed" -gt 0 ]; then
    echo "fail  $plusargs passes but is listed in tb/lockstep/misses"
    failed=$((failed + 1))
  else
    echo "pass  $plusargs: $summary"
  fi
done < "$out/runs"

# Gates closed in the windows of the workload, slow_source and idle_commands runs
for check in "workload idle prescan full_load" "slow_source imaging_wait" "idle_commands register_window"; do
  # shellcheck disable=SC2086
  set -- $check
  test=$1
  shift
  number=$(grep -P "\t\+test=$test( |$)" "$out/runs" | head -1 | cut -f 1)
  checks=$((checks + 1))
  if [ -z "$number" ]; then
    echo "fail  no $test run for the window check"
    failed=$((failed + 1))
  elif ! python3 tb/lockstep/check_windows.py "$out/run_$number.log" "$@"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "LOCKSTEP FAIL ($failed checks of $((index + checks)))"
  exit 1
fi
echo "LOCKSTEP PASS ($index runs and $checks window checks, $misses listed misses)"
