#!/bin/sh
# Scan shift of every chain of a netlist in Icarus
# Usage: scan_shift.sh [--case tests/cases/FILE.tcl] [--order STITCH_RECORD] [NETLIST]
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "SCAN_SHIFT FAIL ($1)"
  exit 1
}

case_file=""
order=""
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_file=$2; shift 2 ;;
    --order) order=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
netlist=${1:-build/flow/results/ihp-sg13g2/zeballos_cwe/${FLOW_VARIANT:-base}/6_final.v}
order=${order:-$(dirname "$netlist")/scan_chains.txt}
out=${GATESIM_DIR:-build/gatesim}/scan_shift
flow_home=${FLOW_HOME:-/opt/orfs/flow}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$order" ] || fail "no stitch record $order"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/chains.args "$out"/edited.v "$out"/sim.vvp
start=$(date +%s)

# Chains traced from scan_in to scan_out
GATESIM_NETLIST=$netlist GATESIM_OUT=$out GATESIM_ORDER=$order GATESIM_CASE=$case_file \
  GATESIM_EDITED=$out/edited.v FLOW_HOME=$flow_home \
  openroad -no_init -threads 1 -exit scripts/gatesim/scan_chains.tcl > "$out/trace.log" 2>&1
trace_status=$?
grep -E "^(netlist|case|MISS|chain|chains|[0-9]+ misses)" "$out/trace.log"
if [ $trace_status -ne 0 ] || [ ! -f "$out/chains.args" ]; then
  tail -n 5 "$out/trace.log"
  fail "trace stopped with exit $trace_status"
fi
misses=$(sed -n 's/^\([0-9]*\) misses$/\1/p' "$out/trace.log")
[ -n "$misses" ] || fail "trace gave no count of misses"
[ -n "$case_file" ] && netlist=$out/edited.v

# Kit flops and latches behind a 10 ps output delay
sed -E 's/^( *)(sg13g2_(dfrbpq?|sdfrbpq?|sdfbbp|dlhr?q?|dllrq?)_[12]) /\1\2_delayed /' "$netlist" > "$out/netlist.v" \
  || fail "netlist copy"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -DFUNCTIONAL -s zeballos_cwe_scan_tb -o "$out/sim.vvp" \
  tb/gate/zeballos_cwe_scan_tb.sv "$out/netlist.v" tb/gate/sg13g2_delayed_cells.v \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry:" "$out/compile.log" | tail -n 20
  fail "compile"
fi

timeout 1800 vvp -n "$out/sim.vvp" $(cat "$out/chains.args") > "$out/sim.log" 2>&1
sim_status=$?
grep -v "^VCD" "$out/sim.log" | grep -v "SCAN_SHIFT"
echo "run time $(( $(date +%s) - start )) s"

reasons=""
if [ "$misses" -eq 1 ]; then
  reasons="1 miss in the netlist trace"
elif [ "$misses" -gt 1 ]; then
  reasons="$misses misses in the netlist trace"
fi
if [ $sim_status -ne 0 ]; then
  result="vvp exit $sim_status"
else
  result=$(sed -n 's/^SCAN_SHIFT \(PASS\)$/\1/p; s/^SCAN_SHIFT FAIL (\(.*\))$/\1/p' "$out/sim.log" | tail -n 1)
  [ -n "$result" ] || result="no result from the simulation"
fi
[ "$result" = "PASS" ] || reasons="${reasons:+$reasons, }$result"
[ -z "$reasons" ] || fail "$reasons"
echo "SCAN_SHIFT PASS"
