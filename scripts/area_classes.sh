#!/bin/sh
# Usage: scripts/area_classes.sh LEVEL [--slack] [--views DIR]
set -u

cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
  echo "usage: $0 LEVEL [--slack] [--views DIR]"
  exit 2
fi
level=$1
shift
slack=0
views=""
while [ $# -gt 0 ]; do
  case $1 in
    --slack) slack=1 ;;
    --views) views=$2; shift ;;
    *) echo "AREA FAIL: unknown option $1"; exit 1 ;;
  esac
  shift
done

fail() {
  echo "AREA FAIL: $1"
  exit 1
}

flow=build/flow/$level
out=build/area
mkdir -p $out
[ -f "flow/$level/setup.tcl" ] || fail "no level $level"

# STAGES
# A cell counts as spare with 100 ps of setup slack and 10 ps of hold slack,
# the hold margin of the clock stage's repair.
status=0
logs=""
for item in synthesis:synth.v floorplan:2_floorplan.odb placement:3_place.odb "clock tree:4_cts.odb" routing:5_route.odb final:final.odb; do
  stage=${item%%:*}
  database=$flow/${item#*:}
  [ -f "$database" ] || fail "no database $database"
  spef=""
  [ "$stage" = final ] && [ $slack -eq 1 ] && spef=$flow/final.spef
  [ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
  log="$out/${level}_$(echo "$stage" | tr ' ' _).log"
  logs="$logs $log"
  echo "INFO $stage: $database $(sha256sum "$database" | cut -c1-12) $(date -u -r "$database" +%Y-%m-%dT%H:%MZ)"
  LEVEL=$level STAGE=$stage DATABASE=$database SPEF=$spef BLOCK_VIEWS=$views SETUP_SLACK_PS=100 HOLD_SLACK_PS=10 \
    openroad -no_init -no_splash -threads 2 -exit scripts/area_classes.tcl > "$log" 2>&1 || {
      grep -E '^ERROR|^Error' "$log"
      echo "AREA FAIL: $stage, log $log"
      status=1
    }
done
[ $status -eq 0 ] || exit 1

# TABLE
cat $logs | python3 -c '
import sys
stages = ["synthesis", "floorplan", "placement", "clock tree", "routing", "final"]
cells, hold, core, waste, order = {}, {}, {}, [], []

def split(rest):
    for stage in stages:
        if rest.startswith(stage + " "):
            name, count, area = rest[len(stage) + 1:].split("|")
            return stage, name, int(count), float(area)
    sys.exit("AREA FAIL: cannot read " + rest)

for line in sys.stdin:
    kind, _, rest = line.rstrip("\n").partition(" ")
    if kind == "CLASS":
        stage, name, count, area = split(rest)
        cells[stage, name] = (count, area)
        if name not in order:
            order.append(name)
    elif kind == "HOLD":
        stage, name, count, area = split(rest)
        hold[stage, name] = "%d / %.1f" % (count, area)
    elif kind == "CORE":
        stage, _, area = rest.rpartition(" ")
        core[stage] = float(area)
    elif kind == "WASTE":
        waste.append(rest.split("|"))
    elif kind == "INFO" and "SI pins" in rest:
        print("INFO " + rest)
missing = [stage for stage in stages if not any(key[0] == stage for key in cells)]
if missing:
    sys.exit("AREA FAIL: no classes for " + ", ".join(missing))

standard = [name for name in order if name not in ("taps", "macros", "fill and decap")]
def row(label, names):
    text = "%-20s" % label
    for stage in stages:
        count = sum(cells[stage, name][0] for name in names)
        area = sum(cells[stage, name][1] for name in names)
        text += "%20s" % ("%d / %.1f" % (count, area))
    print(text)

print("%-20s" % "class" + "".join("%20s" % stage for stage in stages))
for name in order:
    row(name, [name])
row("standard cells", standard)
text = "%-20s" % "utilization"
for stage in stages:
    if stage in core:
        used = sum(cells[stage, name][1] for name in standard + ["taps", "macros"])
        text += "%20s" % ("%.1f%%" % (100 * used / core[stage]))
    else:
        text += "%20s" % "-"
print(text)
for name, label in (("scan", "hold, SI only"), ("macro", "hold, to macros"), ("data", "hold, other data")):
    print("%-20s" % label + "".join("%20s" % hold.get((stage, name), "-") for stage in stages))
for kind, count, area in waste:
    print("WASTE %-58s %6s cells %8s um2" % (kind, count, area))
'
