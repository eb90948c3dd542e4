#!/bin/sh
# The split sample buses of cwe_operands against the single register a lane
# that they replaced, by Yosys equivalence with induction. Optional argument:
# a sed script from tests/cases/ applied to rtl/cwe_operands.sv; the proof
# must then fail.
set -u
cd "$(dirname "$0")/../.." || exit 1

out=build/formal_operands
rm -rf "$out"
mkdir -p "$out"
cp rtl/cwe_operands.sv "$out/cwe_operands.sv" || exit 1

# RTL copy, with the case applied
if [ $# -gt 0 ]; then
  target=$(sed -n 's/^# file: //p' "$1" | head -1)
  if [ "$target" != "rtl/cwe_operands.sv" ]; then
    echo "OPERANDS-PROOF FAIL (case $1 does not name rtl/cwe_operands.sv)"
    exit 1
  fi
  sed -f "$1" rtl/cwe_operands.sv > "$out/cwe_operands.sv"
  if cmp -s rtl/cwe_operands.sv "$out/cwe_operands.sv"; then
    echo "OPERANDS-PROOF FAIL (case $1 changed nothing)"
    exit 1
  fi
fi

# Neither form resets its bus registers, so the induction starts from a
# cycle in which both buses agree, as they do from the first request of
# each lane on. Assertions are removed, since they are not part of the
# compared logic.
timeout 900 yosys -q -l "$out/proof.log" -p "read_slang tests/formal/operands_single_register.sv $out/cwe_operands.sv \
--top operands_single_register --top cwe_operands; \
proc; memory; chformal -remove; opt_clean; async2sync; \
equiv_make operands_single_register cwe_operands equiv; hierarchy -top equiv; flatten; opt_clean; \
equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null 2>&1
code=$?
if [ $code -eq 0 ] && grep -q "Equivalence successfully proven!" "$out/proof.log"; then
  grep "Of those cells" "$out/proof.log" | tail -1
  echo "OPERANDS-PROOF PASS"
  exit 0
fi
if grep -q "unproven \$equiv cells remaining\|Found [0-9]* unproven \$equiv cells" "$out/proof.log" && [ $code -ne 124 ]; then
  grep "Of those cells" "$out/proof.log" | tail -1
  echo "OPERANDS-PROOF FAIL (unproven signals, see $out/proof.log)"
else
  echo "OPERANDS-PROOF FAIL (undecided, exit $code, see $out/proof.log)"
fi
exit 1
