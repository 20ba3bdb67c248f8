#!/bin/sh
# Usage: scripts/check_upf.sh [--case SED] UPF NETLIST PORT_LIB [INSTANCE ...]
set -u

cd "$(dirname "$0")/.."
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--case SED] UPF NETLIST PORT_LIB [INSTANCE ...]"
  exit 2
fi
upf=$1
netlist=$2
port_lib=$3
shift 3
instances=${*:-u_port4 u_port5 u_port6 u_port7}
out=build/handoff_checks/upf
mkdir -p $out

fail() {
  echo "UPF FAIL: $1"
  exit 1
}

for file in "$upf" "$netlist" "$port_lib" $case_file; do
  [ -f "$file" ] || fail "no file $file"
done
command -v sta > /dev/null || fail "no sta on the path"

# A case is a sed script applied to a copy of the UPF, which must then fail.
name=cluster
if [ -n "$case_file" ]; then
  name=$(basename "$case_file" .sed)
  sed -f "$case_file" "$upf" > $out/$name.upf || fail "$case_file does not apply"
  cmp -s "$upf" $out/$name.upf && fail "$case_file changes nothing in $upf"
  upf=$out/$name.upf
fi

UPF=$upf NETLIST=$netlist PORT_LIB=$port_lib INSTANCES=$instances \
  timeout 600 sta -no_init -no_splash -exit scripts/check_upf.tcl > $out/$name.log 2>&1
status=$?
grep -E '^(FAIL|INFO|FIGURE|ERROR|UPF)|^Error' $out/$name.log
last=$(tail -n 1 $out/$name.log)
case $last in
  "UPF PASS"*) [ $status -eq 0 ] && exit 0 ;;
  "UPF FAIL"*) exit 1 ;;
esac
fail "check did not finish (exit $status, last line: $last)"
