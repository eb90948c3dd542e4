#!/bin/sh
# Memory BIST run of the top-level testbench on a netlist in Verilator
# Usage: gate_bist.sh [--case tests/cases/FILE.tcl] [NETLIST]
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "GATE_BIST FAIL ($1)"
  exit 1
}

case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_file=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
netlist=${1:-build/flow/results/ihp-sg13g2/zeballos_cwe/${FLOW_VARIANT:-base}/6_final.v}
out=${GATESIM_DIR:-build/gatesim}/gate_bist
flow_home=${FLOW_HOME:-/opt/orfs/flow}
plusargs="+test=bist +seed=1 +period_ns=7.35"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -z "$case_file" ] || command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$out"
rm -f "$out"/edited.v "$out"/obj/Vzeballos_cwe_tb
start=$(date +%s)

if [ -n "$case_file" ]; then
  GATESIM_NETLIST=$netlist GATESIM_CASE=$case_file GATESIM_EDITED=$out/edited.v FLOW_HOME=$flow_home \
    openroad -no_init -threads 1 -exit scripts/gatesim/read_netlist.tcl > "$out/edit.log" 2>&1
  grep -E "^(netlist|case)" "$out/edit.log"
  [ -f "$out/edited.v" ] || { tail -n 5 "$out/edit.log"; fail "case edit"; }
  netlist=$out/edited.v
fi

# Cells from the kit's Liberty, which has no function for the clock gate, so
# tb/gate carries that one.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/liberty_cells.v" \
  > "$out/cells.log" 2>&1 || fail "cell models from Liberty"
grep -q "^module sg13g2_slgcp_1" "$out/liberty_cells.v" && fail "Liberty now models sg13g2_slgcp_1, drop the copy in tb/gate"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -j "${GATESIM_JOBS:-2}" -Wno-fatal --timescale 1ns/1ps --top-module zeballos_cwe_tb -Itb -DFUNCTIONAL \
  -Mdir "$out/obj" tb/zeballos_cwe_tb.sv "$netlist" "$out/liberty_cells.v" tb/gate/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vzeballos_cwe_tb" ]; then
  grep -E "%Error|error:" "$out/build.log" | head -n 20
  fail "build"
fi
built=$(date +%s)

timeout 600 "$out/obj/Vzeballos_cwe_tb" $plusargs > "$out/sim.log" 2>&1
sim_status=$?
grep -E "^(NOTE|ERROR|BENCH)|%Error|Assertion" "$out/sim.log" | head -n 60
echo "build $(( built - start )) s, run $(( $(date +%s) - built )) s"

[ $sim_status -eq 0 ] || fail "bench exit $sim_status"
last=$(grep -v "^- " "$out/sim.log" | grep -v "^\s*$" | tail -n 1)
if grep -qE "BENCH FAIL|%Error|Assertion failed" "$out/sim.log" || [ "$last" != "BENCH PASS" ]; then
  fail "$(grep -m 1 -E "^ERROR|BENCH FAIL|%Error" "$out/sim.log" || echo "no BENCH PASS line")"
fi
echo "GATE_BIST PASS"
