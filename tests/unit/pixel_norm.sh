#!/bin/sh
# Pixel norm unit bench with the module's assertions, on vectors from the model.
# Optional argument: a sed script from tests/cases/ for rtl/cwe_pixel_norm.sv,
# named on its first line as "# file: rtl/cwe_pixel_norm.sv"; the run must then
# fail.
set -u
cd "$(dirname "$0")/../.." || exit 1

out=${PIXEL_NORM_OUT:-build/unit/cwe_pixel_norm}
rm -rf "$out"
mkdir -p "$out/rtl"

if ! python3 tests/unit/datapath_vectors.py --out "$out/vectors" > "$out/vectors.log" 2>&1; then
  tail -3 "$out/vectors.log"
  echo "UNIT FAIL (vectors)"
  exit 1
fi

# RTL copy, with the case applied
cp rtl/cwe_pixel_norm.sv rtl/cwe_rsqrt.sv "$out/rtl/"
if [ $# -gt 0 ]; then
  target=$(sed -n 's/^# file: //p' "$1" | head -1)
  if [ "$target" != "rtl/cwe_pixel_norm.sv" ]; then
    echo "UNIT FAIL (case $1 does not name rtl/cwe_pixel_norm.sv)"
    exit 1
  fi
  sed -f "$1" rtl/cwe_pixel_norm.sv > "$out/rtl/cwe_pixel_norm.sv"
  if cmp -s rtl/cwe_pixel_norm.sv "$out/rtl/cwe_pixel_norm.sv"; then
    echo "UNIT FAIL (case $1 changed nothing)"
    exit 1
  fi
fi

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  --Mdir "$out/obj" --top-module cwe_pixel_norm_tb -o bench \
  tests/unit/cwe_pixel_norm_tb.sv "$out/rtl/cwe_pixel_norm.sv" "$out/rtl/cwe_rsqrt.sv" \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m 10 "%Error" "$out/build.log"
  echo "UNIT FAIL (build)"
  exit 1
fi

# A failed assertion stops Verilator at once, so the error limit is raised
# to let the bench's own checks report as well.
log="$out/run.log"
timeout 120 "$out/obj/bench" +vectors="$out/vectors" +verilator+error+limit+1000 > "$log" 2>&1
status=$?
grep -E "^FAIL|Assertion failed|%Error" "$log" | head -10
grep -E "^(pixels|last part|pixel_ready high)" "$log"
last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -1)
if [ $status -ne 0 ] || ! echo "$last" | grep -q "^PASS cwe_pixel_norm" \
  || grep -q -E "^FAIL|Assertion failed|%Error" "$log"; then
  echo "UNIT FAIL (exit $status, last line: $last)"
  exit 1
fi
echo "$last"
echo "UNIT PASS"
