#!/bin/sh
# Usage: scripts/check_eco_views.sh VIEWS_STAMP ECO_STAMP
# The top's ECO stamp holds the lines of the stamps of the stages that it
# read, so every line of the port's views stamp must stand in it.
set -u
[ $# -eq 2 ] || { echo "usage: $0 VIEWS_STAMP ECO_STAMP"; exit 2; }
for file in "$1" "$2"; do
  [ -s "$file" ] || { echo "ECO VIEWS FAIL: no file $file"; exit 1; }
done
missing=0
while IFS= read -r line; do
  grep -qxF -- "$line" "$2" || missing=$((missing + 1))
done < "$1"
if [ $missing -gt 0 ]; then
  echo "ECO VIEWS FAIL: $missing of $(wc -l < "$1") lines of $1 are not in $2; the top's ECO ran on other views"
  exit 1
fi
echo "ECO VIEWS PASS: $2 holds every line of $1"
