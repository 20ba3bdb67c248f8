#!/bin/sh
# Usage: scripts/check_clock_slew.sh LEVEL DATABASE LIMITS [--placed] [--spef PATTERN] [--views DIR] [--modes "MODE ..."]
#          [--corners "CORNER ..."] [--sdc MODE FILE]
# PATTERN names one SPEF per corner with CORNER in its place.
set -u

cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL DATABASE LIMITS [--placed] [--spef PATTERN] [--views DIR] [--modes \"MODE ...\"] [--corners \"CORNER ...\"] [--sdc MODE FILE]"
  exit 2
fi
level=$1
database=$2
limits=$3
shift 3
placed=0
spef=""
views=""
replaced_mode=""
replaced_sdc=""
corners="slow fast typical"
case $level in
  port) modes="func scan_shift" ;;
  cluster) modes="func func_vdds_off scan_shift" ;;
  *) modes="" ;;
esac
while [ $# -gt 0 ]; do
  case $1 in
    --placed) placed=1 ;;
    --spef) spef=$2; shift ;;
    --views) views=$2; shift ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --sdc) replaced_mode=$2; replaced_sdc=$3; shift 2 ;;
    *) echo "CLOCK SLEW FAIL: unknown option $1"; exit 1 ;;
  esac
  shift
done

fail() {
  echo "CLOCK SLEW FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -n "$modes" ] || fail "no modes for level $level"

# Sign-off's clock_slew_ps, unless the limits file tightens it.
signoff_slew=$(python3 - "$limits" <<'EOF'
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
kit_value = 60 if limits.get("kit") == "asap7" else 150
print(limits.get("limits", {}).get("clock_slew_ps", kit_value))
EOF
) || fail "cannot read limits $limits"

mkdir -p build/layout_checks
status=0
limited=0
for mode in $modes; do
  sdc=constraints/${level}_$mode.sdc
  [ "$mode" = "$replaced_mode" ] && sdc=$replaced_sdc
  [ -f "$sdc" ] || fail "no SDC $sdc for mode $mode"
  for corner in $corners; do
    spef_file=""
    [ -n "$spef" ] && spef_file=$(echo "$spef" | sed "s/CORNER/$corner/g")
    log=build/layout_checks/clock_slew_${level}_${mode}_$corner.log
    LEVEL=$level CORNER=$corner MODE=$mode DATABASE=$database SDC=$sdc SPEF=$spef_file PLACED=$placed \
      BLOCK_VIEWS=$views SIGNOFF_CLOCK_SLEW=$signoff_slew \
      openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_slew.tcl > "$log" 2>&1
    result=$?
    last=$(tail -n 1 "$log")
    grep -q "SDC limits clock-path slew" "$log" && limited=1
    grep -E '^(FAIL|INFO|FIGURE|ERROR)|^Error' "$log" | grep -vxF "$last"
    echo "$last"
    case $last in
      "CLOCK SLEW PASS"*) [ $result -eq 0 ] || status=1 ;;
      *) status=1 ;;
    esac
  done
done

# Without an SDC limit only the typical corner is held, so it must have run.
case " $corners " in
  *" typical "*) ;;
  *) [ $limited -eq 1 ] || fail "no SDC limit, and sign-off's bar is at the typical corner, which was not run" ;;
esac

[ $status -eq 0 ] || fail "$level on $database"
echo "CLOCK SLEW PASS: $level on $database"
