#!/bin/sh
# Usage: scripts/flat_timing.sh TOP_NETLIST PORT_NETLIST --spef TOP_PATTERN PORT_PATTERN | --no-spef
#          [--modes "MODE ..."] [--corners "CORNER ..."] [--sdc MODE FILE] [--out DIR]
# Each PATTERN names one SPEF per corner with CORNER in its place.
set -u

cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
  echo "usage: $0 TOP_NETLIST PORT_NETLIST --spef TOP_PATTERN PORT_PATTERN | --no-spef [--modes \"MODE ...\"] [--corners \"CORNER ...\"] [--sdc MODE FILE] [--out DIR]"
  exit 2
fi
top_netlist=$1
port_netlist=$2
shift 2
parasitics=""
top_spef=""
port_spef=""
modes="func func_vdds_off scan_shift"
corners="slow fast"
replaced_mode=""
replaced_sdc=""
out=build/layout_checks/flat
while [ $# -gt 0 ]; do
  case $1 in
    --spef) parasitics=spef; top_spef=$2; port_spef=$3; shift 2 ;;
    --no-spef) parasitics=none ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --sdc) replaced_mode=$2; replaced_sdc=$3; shift 2 ;;
    --out) out=$2; shift ;;
    *) echo "FLAT TIMING FAIL: unknown option $1"; exit 1 ;;
  esac
  shift
done

fail() {
  echo "FLAT TIMING FAIL: $1"
  exit 1
}

[ -n "$parasitics" ] || fail "give --spef TOP_PATTERN PORT_PATTERN, or --no-spef for placed netlists"
for netlist in "$top_netlist" "$port_netlist"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done

mkdir -p "$out"
status=0
for mode in $modes; do
  sdc=constraints/cluster_$mode.sdc
  [ "$mode" = "$replaced_mode" ] && sdc=$replaced_sdc
  [ -f "$sdc" ] || fail "no SDC $sdc for mode $mode"
  for corner in $corners; do
    top_file=""
    port_file=""
    if [ "$parasitics" = spef ]; then
      top_file=$(echo "$top_spef" | sed "s/CORNER/$corner/g")
      port_file=$(echo "$port_spef" | sed "s/CORNER/$corner/g")
    fi
    log=$out/$mode-$corner.log
    OUT=$out CORNER=$corner MODE=$mode SDC=$sdc TOP_NETLIST=$top_netlist PORT_NETLIST=$port_netlist \
      TOP_SPEF=$top_file PORT_SPEF=$port_file \
      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$log" 2>&1
    result=$?
    last=$(tail -n 1 "$log")
    grep -E '^(FAIL|INFO|FIGURE|ERROR)|^Error' "$log" | grep -vxF "$last"
    echo "$last"
    case $last in
      "FLAT TIMING PASS"*) [ $result -eq 0 ] || status=1 ;;
      *) status=1 ;;
    esac
  done
done

[ $status -eq 0 ] || fail "rtx_cluster with rtx_port from $port_netlist"
echo "FLAT TIMING PASS: rtx_cluster with rtx_port from $port_netlist"
