#!/bin/sh
# Hand-off views read back, each check in sessions of its own
# Usage: readback.sh [--views DIR] [--only "lef gds sdc liberty"] [--case FILE]
# A case is a sed or Python script from tests/cases that spoils one view in a
# copy of the views. Its comment lines name the view, the check with its mode
# or corner, and the miss that the check must then report.
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "VIEWS READBACK FAIL ($1)"
  exit 1
}

views=build/views
only="lef gds sdc liberty"
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
threads=${VIEWS_THREADS:-2}
corners="slow fast typ"
modes="func shift mbist"

for tool in openroad sta "$python"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
[ -d "${VIEWS_KIT:-}" ] || fail "VIEWS_KIT does not name the folder of the SRAM views"
for file in zeballos_cwe.gds zeballos_cwe.lef zeballos_cwe.v; do
  [ -f "$views/$file" ] || fail "no $views/$file"
done
for corner in $corners; do
  for file in zeballos_cwe_$corner.lib zeballos_cwe_${corner}_early.lib zeballos_cwe_$corner.spef; do
    [ -f "$views/$file" ] || fail "no $views/$file"
  done
done
for mode in $modes; do
  [ -f "$views/zeballos_cwe_$mode.sdc" ] || fail "no $views/zeballos_cwe_$mode.sdc"
done

# A case works on a copy of the views with links to the unchanged files.
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "no case $case_file"
  name=$(basename "$case_file" | sed 's/\.[a-z]*$//')
  target=$(sed -n 's/^# view: //p' "$case_file")
  check=$(sed -n 's/^# check: //p' "$case_file")
  miss=$(sed -n 's/^# miss: //p' "$case_file")
  [ -n "$target" ] && [ -f "$views/$target" ] || fail "case $case_file names no view"
  [ -n "$check" ] && [ -n "$miss" ] || fail "case $case_file names no check or no miss"
  only=${check%% *}
  case $check in
    sdc\ *) modes=${check#* } ;;
    liberty\ *) corners=${check#* } ;;
  esac
  copy=build/views_cases/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  for file in "$views"/zeballos_cwe*; do
    ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$copy/"
  done
  rm "$copy/$target"
  case $case_file in
    *.sed) sed -f "$case_file" "$views/$target" > "$copy/$target" ;;
    *.py) "$python" "$case_file" "$views/$target" "$copy/$target" ;;
    *) fail "case $case_file is neither sed nor Python" ;;
  esac
  [ $? -eq 0 ] && [ -s "$copy/$target" ] || fail "case $case_file did not write $target"
  cmp -s "$views/$target" "$copy/$target" && fail "case $case_file left $target unchanged"
  views=$copy
fi

logs=$views/readback
report=$views/readback.txt
mkdir -p "$logs"
export PLATFORM_DIR=$flow_home/platforms/ihp-sg13g2
export VIEWS_NETLIST=$views/zeballos_cwe.v

# Each check's lines without the tools' own messages, then its verdict
verdicts=""
record() {
  name=$1
  log=$2
  pattern=$3
  grep -v -E '^(\[(INFO|WARNING)|Warning)' "$log" >> "$report"
  echo >> "$report"
  verdict=$(grep -E "^$pattern READBACK (PASS|FAIL)" "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict="$pattern READBACK FAIL ($name stopped without a verdict: $(tail -n 1 "$log"))"
  echo "$verdict"
  case $verdict in
    *PASS*) ;;
    *) verdicts="${verdicts:+$verdicts, }$name" ;;
  esac
}

: > "$report"
for check in $only; do
  case $check in
    lef)
      VIEWS_LEF=$views/zeballos_cwe.lef openroad -no_init -no_splash -threads 1 -exit \
        scripts/views/readback_lef.tcl > "$logs/lef.log" 2>&1
      record lef "$logs/lef.log" LEF
      ;;
    gds)
      "$python" scripts/views/readback_gds.py "$views/zeballos_cwe.gds" --lef "$views/zeballos_cwe.lef" \
        > "$logs/gds.log" 2>&1
      record gds "$logs/gds.log" GDS
      ;;
    sdc)
      for mode in $modes; do
        VIEWS_MODE=$mode VIEWS_CORNER=slow VIEWS_SPEF=$views/zeballos_cwe_slow.spef \
          VIEWS_SDC=$views/zeballos_cwe_$mode.sdc sta -no_splash -threads "$threads" -exit \
          scripts/views/readback_sdc.tcl > "$logs/sdc_$mode.log" 2>&1
        record "sdc $mode" "$logs/sdc_$mode.log" SDC
      done
      ;;
    liberty)
      for corner in $corners; do
        rm -f "$logs/block_$corner.tcl"
        VIEWS_CORNER=$corner VIEWS_SPEF=$views/zeballos_cwe_$corner.spef \
          VIEWS_FUNC_SDC=$views/zeballos_cwe_func.sdc VIEWS_OUT=$logs/block_$corner.tcl \
          sta -no_splash -threads "$threads" -exit scripts/views/readback_block.tcl > "$logs/block_$corner.log" 2>&1
        if [ -f "$logs/block_$corner.tcl" ]; then
          VIEWS_CORNER=$corner VIEWS_LIBERTY=$views/zeballos_cwe_$corner.lib \
            VIEWS_LIBERTY_EARLY=$views/zeballos_cwe_${corner}_early.lib VIEWS_BLOCK=$logs/block_$corner.tcl \
            VIEWS_FUNC_SDC=$views/zeballos_cwe_func.sdc VIEWS_WRAPPER=$logs/wrapper_$corner.v \
            sta -no_splash -threads 1 -exit scripts/views/readback_liberty.tcl > "$logs/liberty_$corner.log" 2>&1
        else
          echo "LIBERTY READBACK FAIL ($corner: block session stopped: $(tail -n 1 "$logs/block_$corner.log"))" \
            > "$logs/liberty_$corner.log"
        fi
        record "liberty $corner" "$logs/liberty_$corner.log" LIBERTY
      done
      ;;
    *) fail "unknown check $check" ;;
  esac
done

if [ -n "$case_file" ]; then
  found=$(grep -E -m 1 "$miss" "$report")
  if [ -z "$verdicts" ]; then
    echo "$case_file: the check passed, but it must fail"
    exit 1
  elif [ -z "$found" ]; then
    echo "$case_file: the check failed, but not on $miss"
    exit 1
  fi
  echo "$case_file: fails as it must ($found)"
  exit 0
fi
if [ -n "$verdicts" ]; then
  echo "VIEWS READBACK FAIL ($verdicts)" | tee -a "$report"
  exit 1
fi
echo "VIEWS READBACK PASS ($only)" | tee -a "$report"
