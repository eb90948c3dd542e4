#!/bin/sh
# Testbench runs with the RTL's assertions evaluated.
# The RTL's concurrent assertions, prescan_banks_off among them, are built
# in with --assert here, whatever the sign-off bench does. The gating checks of
# cwe_power_checks.sv and the memory checks of cwe_memory_checks.sv look
# inside the design, which the sign-off bench must not do, so they are bound
# in here too. Optional argument: a sed script from tests/cases/ applied to
# one RTL file, named on its first line as "# file: rtl/NAME.sv"; the run
# must then fail.
set -u
cd "$(dirname "$0")/../.." || exit 1

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi

out=${BENCH_ASSERT_OUT:-build/tb/assert}
rm -rf "$out"
mkdir -p "$out/rtl"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 - "$out" <<'PY' || exit 1
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
out = sys.argv[1]
open(out + "/files", "w").write("\n".join(design["files"]) + "\n")
open(out + "/bench_files", "w").write("\n".join(bench["files"]) + "\n")
open(out + "/plusargs", "w").write("\n".join(bench["plusargs"]) + "\n")
open(out + "/timescale", "w").write(bench["timescale"] + "\n")
PY

# RTL copy, with the case applied
for file in $(cat "$out/files"); do
  cp "$file" "$out/rtl/"
done
if [ $# -gt 0 ]; then
  target=$(sed -n 's/^# file: //p' "$1" | head -1)
  if [ -z "$target" ] || [ ! -f "$out/rtl/$(basename "$target")" ]; then
    echo "BENCH-ASSERT FAIL (case $1 names no RTL file)"
    exit 1
  fi
  cp "$out/rtl/$(basename "$target")" "$out/original.sv"
  sed -f "$1" "$out/original.sv" > "$out/rtl/$(basename "$target")"
  if cmp -s "$out/original.sv" "$out/rtl/$(basename "$target")"; then
    echo "BENCH-ASSERT FAIL (case $1 changed nothing)"
    exit 1
  fi
fi

rtl=""
for file in $(cat "$out/files"); do
  rtl="$rtl $out/rtl/$(basename "$file")"
done
verilator --binary --timing --assert -j "${BENCH_ASSERT_JOBS:-3}" --timescale "$(cat "$out/timescale")" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --Mdir "$out/obj" --top-module zeballos_cwe_tb -o bench -Itb \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/gate/sg13g2_slgcp_1.v \
  $rtl $(cat "$out/bench_files") tb/assert/cwe_power_checks.sv tb/assert/cwe_memory_checks.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m 10 "%Error" "$out/build.log"
  echo "BENCH-ASSERT FAIL (build)"
  exit 1
fi

# Every run must end with BENCH PASS and show no failed assertion
failed=0
index=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  index=$((index + 1))
  log="$out/run_$index.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $plusargs +period_ns=7.35 > "$log" 2>&1
  status=$?
  # Verilator's own closing lines start with "- "
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -i "assertion failed\|BENCH FAIL\|%Error" "$log"; then
    echo "fail  $plusargs (exit $status): $(grep -m 1 -i "assert\|BENCH FAIL\|%Error" "$log")"
    failed=$((failed + 1))
  else
    echo "pass  $plusargs"
  fi
done < "$out/plusargs"

if [ $index -eq 0 ]; then
  echo "BENCH-ASSERT FAIL (no runs)"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "BENCH-ASSERT FAIL ($failed of $index runs)"
  exit 1
fi
echo "BENCH-ASSERT PASS ($index runs)"
