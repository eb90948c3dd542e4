#!/bin/sh
# The pixel norm's registered multiplicands against the selects that they
# replaced at 14c6ded, by Yosys sat. Optional argument: a sed script from
# tests/cases/ applied to rtl/cwe_pixel_norm.sv, named on its first line as
# "# file: rtl/cwe_pixel_norm.sv"; the proof must then fail.
#
# The proof shows by induction, for every input sequence, that whenever
# operand_valid is high, factor_real, factor_imag and operand_square_copy hold
# what the selects of 14c6ded give from the operand registers and the gain
# (the assertions square_copy_equal, factor_real_selected and
# factor_imag_selected). The product stage reads them only then, because
# partial_real_sum and partial_imag_sum load only with operand_valid. That the
# rest of the module is unchanged is not proved here.
set -u
cd "$(dirname "$0")/../.." || exit 1

out=build/formal/pixel_norm
rm -rf "$out"
mkdir -p "$out"
cp rtl/cwe_pixel_norm.sv "$out/after.sv" || exit 1

# RTL copy, with the case applied
if [ $# -gt 0 ]; then
  target=$(sed -n 's/^# file: //p' "$1" | head -1)
  if [ "$target" != "rtl/cwe_pixel_norm.sv" ]; then
    echo "PIXEL-NORM-PROOF FAIL (case $1 does not name rtl/cwe_pixel_norm.sv)"
    exit 1
  fi
  sed -f "$1" rtl/cwe_pixel_norm.sv > "$out/after.sv"
  if cmp -s rtl/cwe_pixel_norm.sv "$out/after.sv"; then
    echo "PIXEL-NORM-PROOF FAIL (case $1 changed nothing)"
    exit 1
  fi
fi

# A proof counts only when the solver says so. A time-out, a crash or a
# missing line is a failure.
status=0

# Invariant of the multiplicands, for every input sequence, by induction. The
# module's other assertions state what its neighbours guarantee, so they are
# dropped.
timeout 900 yosys -q -l "$out/invariant.log" -p "read_slang $out/after.sv --top cwe_pixel_norm; \
hierarchy -check -top cwe_pixel_norm; proc; flatten; \
delete t:\$check t:\$assert %u c:square_copy_equal c:factor_real_selected c:factor_imag_selected %u %u %d; \
tee -o $out/invariant_count.txt select -count t:\$check t:\$assert %u; \
async2sync; chformal -lower; opt_clean; \
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify -timeout 600" > /dev/null 2>&1
code=$?
kept=$(sed -n 's/^\([0-9][0-9]*\) objects.*/\1/p' "$out/invariant_count.txt" 2> /dev/null | head -1)
if [ "${kept:-0}" -ne 3 ]; then
  echo "invariant: found ${kept:-none} of the 3 assertions, see $out/invariant.log"
  status=1
elif [ $code -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$out/invariant.log"; then
  echo "invariant: proved by induction of length $(grep -c "Trying induction with length" "$out/invariant.log")"
elif grep -q -E "Reached maximum number of time steps|Assert failed|proof failed" "$out/invariant.log"; then
  echo "invariant: not proved (counterexample or induction longer than 4), see $out/invariant.log"
  status=1
else
  echo "invariant: undecided (exit $code), see $out/invariant.log"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "PIXEL-NORM-PROOF FAIL"
  exit 1
fi
echo "PIXEL-NORM-PROOF PASS"
