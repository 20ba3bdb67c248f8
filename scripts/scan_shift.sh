#!/bin/sh
# Usage: scripts/scan_shift.sh [-s icarus|verilator] [-f faulty-case] run-name top netlist.v ... model.sv ...
# Netlists end in .v and memory models in .sv.
set -u

cd "$(dirname "$0")/.."
simulator=icarus
fault=""
while getopts s:f: option; do
  case $option in
    s) simulator=$OPTARG ;;
    f) fault=$OPTARG ;;
    *) echo "SCAN SHIFT FAIL: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ $# -ge 3 ] || fail "usage: scan_shift.sh [-s icarus|verilator] [-f faulty-case] run-name top netlist.v ... model.sv ..."
name=$1
top=$2
shift 2
out=build/scan/$name
rm -rf "$out"
mkdir -p "$out/copies"

netlists=""
models=""
for file in "$@"; do
  [ -f "$file" ] || fail "missing file $file"
  case $file in
    *.v) netlists="$netlists $file" ;;
    *.sv) models="$models $file" ;;
    *) fail "$file is neither a netlist (.v) nor a model (.sv)" ;;
  esac
done
[ -n "$netlists" ] || fail "no netlist"

# CELL MODELS
cells=$(scripts/scan_shift_cells.sh "$out/cells") || fail "no cell models"

# CHAINS
# The lengths and polarities come from the netlist. A faulty case is applied
# to copies, which are then traced and simulated in place of the netlists.
fault_options=""
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "no faulty case $fault"
  fault_options="--fault $fault --copies $out/copies"
fi
python3 scripts/scan_shift_chains.py --top "$top" --cells $cells $models \
  --include "$out/scan_shift_dut.svh" --report "$out/chains.txt" --flops "$out/flops.txt" \
  --list "$out/netlists.txt" --blocks "$out/blocks.txt" $fault_options $netlists > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || exit 1
grep -q "^SCAN SHIFT FAIL" "$out/chains.log" && exit 1
netlists=$(cat "$out/netlists.txt")

# BUILD
# Verilator builds with four jobs and runs the model on one thread. Each block
# module is built once as a hierarchical block, because the flattened top
# (eight ports) took 26 minutes to build against 4 for one port.
start=$(date +%s)
case $simulator in
  icarus)
    iverilog -g2012 -I "$out" -s scan_shift_tb -o "$out/sim.vvp" \
      tests/scan/scan_shift_tb.sv $netlists $models $cells > "$out/compile.log" 2>&1 || {
      tail -n 20 "$out/compile.log"
      fail "the bench does not compile"
    }
    run="vvp -n $out/sim.vvp"
    ;;
  verilator)
    {
      echo '`verilator_config'
      sed 's/.*/hier_block -module "&"/' "$out/blocks.txt"
    } > "$out/blocks.vlt"
    hierarchical=""
    [ -s "$out/blocks.txt" ] && hierarchical=--hierarchical
    verilator --binary --timing $hierarchical -j 4 --threads 1 -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique -CFLAGS -O1 -I"$out" --top-module scan_shift_tb \
      --Mdir "$out/obj" -o scan_shift_sim \
      "$out/blocks.vlt" tests/scan/scan_shift_tb.sv $netlists $models $cells > "$out/compile.log" 2>&1 || {
      grep -m 20 -i "%Error\|error:\|killed\|signal" "$out/compile.log"
      tail -n 5 "$out/compile.log"
      cp "$out/compile.log" "$out/compile_failed.log"
      fail "the bench does not compile"
    }
    run="$out/obj/scan_shift_sim +verilator+seed+7 +verilator+rand+reset+2"
    ;;
  *) fail "unknown simulator $simulator" ;;
esac
built=$(date +%s)
echo "SCAN SHIFT built with $simulator in $((built - start)) s"

# RUN
timeout 7200 $run > "$out/sim.log" 2>&1
cat "$out/sim.log"
echo "SCAN SHIFT ran in $(($(date +%s) - built)) s"
last=$(grep "^SCAN SHIFT \(PASS\|FAIL\)" "$out/sim.log" | tail -n 1)
case $last in
  "SCAN SHIFT PASS") exit 0 ;;
  "SCAN SHIFT FAIL"*) exit 1 ;;
  *) fail "the bench ended without a result" ;;
esac
