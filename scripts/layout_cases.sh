#!/bin/sh
# Usage: scripts/layout_cases.sh PORT_DATABASE CLUSTER_DATABASE TOP_NETLIST PORT_NETLIST [--placed]
set -u

cd "$(dirname "$0")/.."
if [ $# -lt 4 ]; then
  echo "usage: $0 PORT_DATABASE CLUSTER_DATABASE TOP_NETLIST PORT_NETLIST [--placed]"
  exit 2
fi
port_database=$1
cluster_database=$2
top_netlist=$3
port_netlist=$4
placed=""
[ "${5:-}" = "--placed" ] && placed=--placed
out=build/layout_checks/cases
mkdir -p "$out"
failed=0

# Each check must fail on its case, and with the fault that the case holds,
# so that a crash or a missing input is not taken for a catch.
expect() {
  name=$1
  shift
  pattern=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$name.log"; then
    echo "CASE PASS: $name rejected ($(grep -m 1 -E "$pattern" "$out/$name.log"))"
  else
    echo "CASE FAIL: $name was not rejected for '$pattern' (exit $status, log $out/$name.log)"
    failed=1
  fi
}

edited() {
  DATABASE=$1 OUT=$3 openroad -no_init -no_splash -threads 4 -exit "$2" > "$3.log" 2>&1 || {
    echo "CASE FAIL: $2 did not write $3"
    failed=1
  }
}

# ECO WIRES
# The ECO route stage's wire reader must refuse a wire whose encoded length
# differs from the routed one and a line that it cannot read, and the stage
# must refuse a database in which a net with pins has no wire.
expect eco_wires_length "FLW-0045.*encoded to 1000 dbu in 1 shapes, routed 5 dbu" \
  env DATABASE="$port_database" WIRES=tests/cases/eco_wires_length.txt \
  openroad -python -no_splash -exit flow/lib/eco_wires.py
expect eco_wires_unread "FLW-0046.*unread line.*pointx" \
  env DATABASE="$port_database" WIRES=tests/cases/eco_wires_unread.txt \
  openroad -python -no_splash -exit flow/lib/eco_wires.py
edited "$port_database" tests/cases/eco_open_net.tcl "$out/eco_open_net.odb"
expect eco_open_net "FLW-0051.*nets have pins and no wire, such as .*ack_cumulative\[0\]" \
  env DATABASE="$out/eco_open_net.odb" WIRES=tests/cases/eco_wires_none.txt RESULT="$out/eco_open_net_result.odb" \
  openroad -python -no_splash -exit flow/lib/eco_wires.py

# CLAMPS
edited "$cluster_database" tests/cases/clamp_buffered.tcl "$out/clamp_buffered.odb"
expect clamp_buffered "u_port5/tx_data\[7\] is buffered by case_buffer ahead of clamp" \
  scripts/check_clamps.sh "$out/clamp_buffered.odb"
expect clamp_second_load "u_port6/in_credit net .* has 2 loads" \
  scripts/check_clamps.sh "$out/clamp_buffered.odb"

# METRICS
edited "$cluster_database" tests/cases/metrics_slvt_heavy.tcl "$out/metrics_slvt_heavy.odb"
expect metrics_slvt_heavy "FAIL cluster SLVT share .* above 0.28" \
  scripts/layout_metrics.sh cluster "$out/metrics_slvt_heavy.odb" signoff/cluster.limits.toml 0 1 $placed
expect metrics_skew_bound "FAIL cluster_clock_skew_ns .* above 0.001" \
  scripts/layout_metrics.sh cluster "$cluster_database" tests/cases/metrics_skew_bound.toml 0 1 $placed
expect metrics_utilization "FAIL port utilization .* outside 0.90 to 0.99" \
  scripts/layout_metrics.sh port "$port_database" signoff/port.limits.toml 0.90 0.99 $placed

# CLOCK SLEW
expect clock_slew_limit "FAIL .* slew .* over 5.0000 ps \(func slow\)" \
  scripts/check_clock_slew.sh port "$port_database" signoff/port.limits.toml $placed \
  --modes func --corners slow --sdc func tests/cases/clock_slew_limit_func.sdc
if [ -z "$placed" ]; then
  edited "$port_database" tests/cases/clock_slew_unrouted_leaf.tcl "$out/clock_slew_unrouted_leaf.odb"
  expect clock_slew_unrouted_leaf "clock net drivers have no parasitics, clkbuf_leaf_14_core_clk_regs/Y first" \
    scripts/check_clock_slew.sh port "$out/clock_slew_unrouted_leaf.odb" signoff/port.limits.toml --modes func --corners typical
fi

# FLAT TIMING
expect flat_impossible_period "FAIL setup slack .* in func at slow" \
  scripts/flat_timing.sh "$top_netlist" "$port_netlist" --no-spef --modes func --corners slow \
  --sdc func tests/cases/flat_impossible_period.sdc --out "$out/flat_impossible_period"
expect flat_port_missing "u_port0 is not linked to the rtx_port netlist" \
  scripts/flat_timing.sh "$top_netlist" tests/cases/flat_port_missing.v --no-spef --modes func --corners slow \
  --out "$out/flat_port_missing"
expect flat_reset_into_data "core_rst_n has a port exception but reaches u_port0/held_reg/D" \
  scripts/flat_timing.sh "$top_netlist" tests/cases/flat_reset_into_data.v --no-spef --modes func --corners slow \
  --out "$out/flat_reset_into_data"
expect flat_test_mode_high "is '1' in func, where the port's func mode holds test_mode at 0" \
  scripts/flat_timing.sh "$top_netlist" "$port_netlist" --no-spef --modes func --corners slow \
  --sdc func tests/cases/flat_test_mode_high.sdc --out "$out/flat_test_mode_high"

if [ $failed -ne 0 ]; then
  echo "LAYOUT CASES FAIL"
  exit 1
fi
echo "LAYOUT CASES PASS: every check rejected its bad input"
