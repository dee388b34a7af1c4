#!/usr/bin/env bash
# Probe for scripts/eco_wires_check.py: a copy of the patched DEF with one
# unlisted net's first routed point moved by one grid unit. The check must
# pass the patched DEF itself and fail the copy on that net; this script
# passes only if both hold.
set -euo pipefail

start=$1
patched=$2
listed=$3
removed=$4
probe=$(dirname "$patched")/probe_wires
mkdir -p "$probe"

python3 scripts/eco_wires_check.py "$start" "$patched" "$listed" "$removed" > "$probe/patched.log"

# the first routed net after the listed ones' first letter, moved
net=$(awk '/^NETS /{inside = 1; next} /^END NETS/{exit} inside && $1 == "-" {print $2}' "$patched" \
  | grep -vxFf "$listed" | sed -n '1000p')
awk -v net="$net" '
  $1 == "-" {current = $2}
  current == net && !done && match($0, /ROUTED [A-Z0-9]+ \( [0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), parts, " ")
    sub("\\( " parts[4] " ", "( " parts[4] + 1 " ")
    done = 1
  }
  {print}
  END {if (!done) exit 1}' "$patched" > "$probe/moved.def"

if python3 scripts/eco_wires_check.py "$start" "$probe/moved.def" "$listed" "$removed" > "$probe/moved.log"; then
  echo "probe-eco-wires: the check passed a DEF with net $net moved"
  exit 1
fi
grep -F "FAIL wires: net $net changed" "$probe/moved.log"
echo "probe-eco-wires: the check failed the moved net $net, as it must"
