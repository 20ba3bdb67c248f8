#!/bin/sh
# Usage: scripts/check_abstract.sh [--case SED] DATABASE LEF
set -u

cd "$(dirname "$0")/.."
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
if [ $# -ne 2 ]; then
  echo "usage: $0 [--case SED] DATABASE LEF"
  exit 2
fi
database=$1
lef=$2
out=build/handoff_checks/abstract
mkdir -p $out

fail() {
  echo "ABSTRACT FAIL: $1"
  exit 1
}

for file in "$database" "$lef" $case_file; do
  [ -f "$file" ] || fail "no file $file"
done
command -v openroad > /dev/null || fail "no openroad on the path"

# A case is a sed script applied to a copy of the LEF, which must then fail.
name=$(basename "$lef" .lef)
if [ -n "$case_file" ]; then
  name=$(basename "$case_file" .sed)
  sed -f "$case_file" "$lef" > $out/$name.lef || fail "$case_file does not apply"
  cmp -s "$lef" $out/$name.lef && fail "$case_file changes nothing in $lef"
  lef=$out/$name.lef
fi

DATABASE=$database LEF=$lef SUPPLIES="VDD VDDS VSS" TOP_LAYER_LEVEL=9 \
  timeout 600 openroad -no_init -no_splash -threads 2 -exit scripts/check_abstract.tcl > $out/$name.log 2>&1
status=$?
grep -E '^(FAIL|INFO|ERROR|ABSTRACT)|^Error|\[ERROR' $out/$name.log
last=$(tail -n 1 $out/$name.log)
case $last in
  "ABSTRACT PASS"*) [ $status -eq 0 ] && exit 0 ;;
  "ABSTRACT FAIL"*) exit 1 ;;
esac
fail "check did not finish (exit $status, last line: $last)"
