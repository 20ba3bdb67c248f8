#!/bin/sh
# Usage: scripts/check_timing_model.sh [--case CASE] CORNER MODEL TOP_NETLIST PORT_NETLIST TOP_SPEF PORT_SPEF
set -u

cd "$(dirname "$0")/.."
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
if [ $# -ne 6 ]; then
  echo "usage: $0 [--case CASE] CORNER MODEL TOP_NETLIST PORT_NETLIST TOP_SPEF PORT_SPEF"
  exit 2
fi
corner=$1
model=$2
top_netlist=$3
port_netlist=$4
top_spef=$5
port_spef=$6
sdc=constraints/cluster_func.sdc
out=build/handoff_checks/timing_model
mkdir -p $out

fail() {
  echo "TIMING MODEL FAIL: $1"
  exit 1
}

for file in "$model" "$top_netlist" "$port_netlist" "$top_spef" "$port_spef" $case_file; do
  [ -f "$file" ] || fail "no file $file"
done
command -v sta > /dev/null || fail "no sta on the path"

# FLAT SLACK
# The flat session takes minutes, so its table is kept while it is newer than
# every file that it reads.
table=$out/flat_$corner.slacks
fresh=1
for file in "$top_netlist" "$port_netlist" "$top_spef" "$port_spef" $sdc constraints/clocks.sdc \
    constraints/cluster_drivers.sdc constraints/cluster_pins.sdc scripts/check_timing_model.tcl; do
  [ "$table" -nt "$file" ] || fresh=0
done
if [ $fresh -eq 0 ]; then
  rm -f "$table"
  SIDE=flat CORNER=$corner OUT=$out SDC=$sdc TOP_NETLIST=$top_netlist PORT_NETLIST=$port_netlist \
    TOP_SPEF=$top_spef PORT_SPEF=$port_spef \
    timeout 1800 sta -no_init -no_splash -exit scripts/check_timing_model.tcl > $out/flat_$corner.log 2>&1
  status=$?
  grep -E '^(ERROR|INFO|SLACK)|^Error' $out/flat_$corner.log
  [ $status -eq 0 ] && [ -f "$table" ] || fail "flat session at $corner (exit $status, $out/flat_$corner.log)"
else
  echo "INFO flat slack at $corner from $table, newer than its netlists, parasitics and SDC"
fi

# MODEL SLACK
name=model_$corner
[ -n "$case_file" ] && name=$(basename "$case_file" .tcl)_$corner
SIDE=model CORNER=$corner OUT=$out SDC=$sdc TOP_NETLIST=$top_netlist MODEL=$model CASE=$case_file FLAT_TABLE=$table \
  timeout 600 sta -no_init -no_splash -exit scripts/check_timing_model.tcl > $out/$name.log 2>&1
status=$?
grep -vE '^Warning' $out/$name.log | grep -vE '^\s*$'
last=$(tail -n 1 $out/$name.log)
case $last in
  "TIMING MODEL PASS"*) [ $status -eq 0 ] && exit 0 ;;
  "TIMING MODEL FAIL"*) exit 1 ;;
esac
fail "model session at $corner (exit $status, last line: $last)"
