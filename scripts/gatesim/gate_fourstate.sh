#!/bin/sh
# Four-state run after reset on a netlist in Icarus, with tb/fourstate's bench
# Usage: gate_fourstate.sh [NETLIST] [+undriven=rst_n ...]
# Arguments that start with + go to vvp, as with tb/fourstate/run.sh.
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "GATE_FOURSTATE FAIL ($1)"
  exit 1
}

netlist=build/flow/results/ihp-sg13g2/zeballos_cwe/${FLOW_VARIANT:-base}/6_final.v
plusargs=""
for argument in "$@"; do
  case $argument in
    +*) plusargs="$plusargs $argument" ;;
    -*) fail "unknown option $argument" ;;
    *) netlist=$argument ;;
  esac
done
out=${GATESIM_DIR:-build/gatesim}/gate_fourstate

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out"/sim.vvp
start=$(date +%s)

# Kit flops and latches behind a 10 ps output delay
sed -E 's/^( *)(sg13g2_(dfrbpq?|sdfrbpq?|sdfbbp|dlhr?q?|dllrq?)_[12]) /\1\2_delayed /' "$netlist" > "$out/netlist.v" \
  || fail "netlist copy"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -DFUNCTIONAL -DGATE_NETLIST -s zeballos_cwe_fourstate_tb -o "$out/sim.vvp" \
  tb/fourstate/zeballos_cwe_fourstate_tb.sv "$out/netlist.v" tb/gate/sg13g2_delayed_cells.v \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry:" "$out/compile.log" | tail -n 20
  fail "compile"
fi

timeout 1200 vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1
sim_status=$?
cat "$out/sim.log"
echo "run time $(( $(date +%s) - start )) s"

[ $sim_status -eq 0 ] || fail "vvp exit $sim_status"
if ! grep -qx "FOURSTATE PASS" "$out/sim.log" || grep -q "FOURSTATE FAIL" "$out/sim.log"; then
  reason=$(sed -n 's/^FOURSTATE FAIL (\(.*\))$/\1/p' "$out/sim.log" | head -n 1)
  fail "${reason:-no FOURSTATE PASS line}"
fi
echo "GATE_FOURSTATE PASS"
