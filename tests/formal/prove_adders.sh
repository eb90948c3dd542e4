#!/bin/sh
# Equivalence of the lane's adders with the sums they replaced, by Yosys sat.
# Optional argument: a sed script from tests/cases/ applied to one RTL file,
# named on its first line as "# file: rtl/NAME.sv"; the proofs must then fail.
set -u
cd "$(dirname "$0")/../.." || exit 1

out=build/formal
rm -rf "$out"
mkdir -p "$out/rtl"
files="rtl/cwe_prefix_adder.sv rtl/cwe_combine_adder.sv rtl/cwe_magnitude.sv"
for file in $files; do
  cp "$file" "$out/rtl/" || exit 1
done

# RTL copy, with the case applied
if [ $# -gt 0 ]; then
  target=$(sed -n 's/^# file: //p' "$1" | head -1)
  if [ -z "$target" ] || [ ! -f "$out/rtl/$(basename "$target")" ]; then
    echo "ADDER-PROOF FAIL (case $1 names no adder file)"
    exit 1
  fi
  cp "$out/rtl/$(basename "$target")" "$out/original.sv"
  sed -f "$1" "$out/original.sv" > "$out/rtl/$(basename "$target")"
  if cmp -s "$out/original.sv" "$out/rtl/$(basename "$target")"; then
    echo "ADDER-PROOF FAIL (case $1 changed nothing)"
    exit 1
  fi
fi

rtl=""
for file in $files; do
  rtl="$rtl $out/rtl/$(basename "$file")"
done

# A proof counts only when the solver says so. A time-out, a crash or a
# missing line is a failure.
status=0
for top in prefix_adder_equivalence combine_adder_equivalence magnitude_equivalence; do
  timeout 900 yosys -q -l "$out/$top.log" -p "read_slang $rtl tests/formal/$top.sv --top $top; \
hierarchy -check -top $top; proc; flatten; opt_clean; \
sat -prove equal 1 -verify -show-inputs -timeout 600" > /dev/null 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" "$out/$top.log"; then
    echo "$top: proved"
  elif grep -q "SAT proof finished - model found: FAIL!" "$out/$top.log"; then
    echo "$top: counterexample in $out/$top.log"
    status=1
  else
    echo "$top: undecided (exit $code), see $out/$top.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "ADDER-PROOF FAIL"
  exit 1
fi
echo "ADDER-PROOF PASS"
