#!/bin/sh
# Icarus four-state run: exit 0 only when no control output of zeballos_cwe is unknown after reset.
# Run from anywhere; extra arguments go to vvp (for example +undriven=rst_n).
set -u
cd "$(dirname "$0")/../.." || exit 1

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi

out=build/tb/fourstate
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Icarus cannot evaluate the top's concurrent assertion, so it is left out
# here; the testbench runs check it.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s zeballos_cwe_fourstate_tb -o "$out/sim.vvp" \
  tb/fourstate/zeballos_cwe_fourstate_tb.sv $rtl \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry:" "$out/compile.log" | tail -n 20
  echo "FOURSTATE FAIL (compile)"
  exit 1
fi

timeout 300 vvp -n "$out/sim.vvp" "$@" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL (vvp exit $status)"
  exit 1
fi
if grep -q "FOURSTATE FAIL" "$out/sim.log" || ! grep -qx "FOURSTATE PASS" "$out/sim.log"; then
  exit 1
fi
exit 0
