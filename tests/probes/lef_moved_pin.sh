#!/usr/bin/env bash
# Probe for the abstract check of scripts/check_lef_gds.py: two copies of
# the abstract (views/eder_sre.lef, or the one in $VIEWS_DIR), one with pin
# cap_data[0] moved 0.864 um up the left edge and one with SIZE 0.864 um
# taller. The check must pass the abstract itself and fail each copy on its
# fault; this script passes only if it does.
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
check=${VIEWS_CHECK_DIR:-build/views_check}
views=${VIEWS_DIR:-views}
final_dir=${FINAL_DIR:-$flow_dir/final}
probe=$check/probe_lef
mkdir -p "$probe"
source "$flow_dir/final_settings.sh"
gds=$final_dir/eder_sre.gds
python=${PYTHON_EXE:-python3}

if ! $python scripts/check_lef_gds.py "$views/eder_sre.lef" "$gds" "$KLAYOUT_TECH_FILE" > "$probe/view.log" 2>&1; then
  echo "probe-lef: the check failed $views/eder_sre.lef itself, see $probe/view.log"
  exit 1
fi

# cap_data[0] moved up the left edge
awk '$1 == "PIN" {pin = $2}
     pin == "cap_data[0]" && $1 == "RECT" {$3 += 0.864; $5 += 0.864; moved++}
     {print}
     END {if (moved != 1) exit 1}' "$views/eder_sre.lef" > "$probe/moved_pin.lef"
if $python scripts/check_lef_gds.py "$probe/moved_pin.lef" "$gds" "$KLAYOUT_TECH_FILE" > "$probe/moved_pin.log" 2>&1; then
  echo "probe-lef: the check passed an abstract with cap_data[0] moved"
  exit 1
fi
grep '^FAIL pin shapes: .* cap_data\[0\] (left against left; ' "$probe/moved_pin.log"

# outline 0.864 um taller
awk '$1 == "SIZE" {$4 += 0.864; grown++}
     {print}
     END {if (grown != 1) exit 1}' "$views/eder_sre.lef" > "$probe/taller.lef"
if $python scripts/check_lef_gds.py "$probe/taller.lef" "$gds" "$KLAYOUT_TECH_FILE" > "$probe/taller.log" 2>&1; then
  echo "probe-lef: the check passed an abstract with a taller outline"
  exit 1
fi
grep '^FAIL outline: ' "$probe/taller.log"
echo "probe-lef: the check failed both abstracts, as it must"
