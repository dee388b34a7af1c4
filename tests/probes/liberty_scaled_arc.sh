#!/usr/bin/env bash
# Probe for the Liberty check of scripts/check_liberty.tcl: a copy of the SS
# view with det_valid's rising clock-to-output table scaled by 1.02. The check
# must pass the view itself and fail the copy on that arc; this script passes
# only if both hold. It reuses the layout figures of make check-liberty.
set -euo pipefail

check=${VIEWS_CHECK_DIR:-build/views_check}
views=${VIEWS_DIR:-views}
probe=$check/probe_liberty
mkdir -p "$probe"
test -s "$check/layout_slow.txt"
cp "$check/layout_slow.txt" "$check/eder_sre_view.v" "$probe/"

if ! CHECK_SIDE=model CHECK_CORNER=slow CHECK_LIB="$views/eder_sre_slow.lib" CHECK_DIR=$probe \
    sta -no_init -exit scripts/check_liberty.tcl > "$probe/view.log" 2>&1; then
  echo "probe-liberty: the check failed $views/eder_sre_slow.lib itself, see $probe/view.log"
  exit 1
fi

# scale the values of the first cell_rise table under pin det_valid
awk 'BEGIN {state = 0}
     state == 0 && /pin\("det_valid"\)/ {state = 1}
     state == 1 && /cell_rise\(/ {state = 2}
     state == 2 && /values\(/ {
       match($0, /"[^"]*"/)
       count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
       row = ""
       for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", values[i] * 1.02)
       sub(/"[^"]*"/, "\"" row "\"")
       state = 3
     }
     {print}
     END {if (state != 3) exit 1}' "$views/eder_sre_slow.lib" > "$probe/eder_sre_slow.lib"
test "$(diff "$views/eder_sre_slow.lib" "$probe/eder_sre_slow.lib" | grep -c '^>')" -eq 1

if CHECK_SIDE=model CHECK_CORNER=slow CHECK_LIB=$probe/eder_sre_slow.lib CHECK_DIR=$probe \
    sta -no_init -exit scripts/check_liberty.tcl > "$probe/scaled.log" 2>&1; then
  echo "probe-liberty: the check passed a scaled clock-to-output arc"
  exit 1
fi
grep '^FAIL clock-to-output: .*det_valid rise, fabric_clk: model' "$probe/scaled.log"
echo "probe-liberty: the check failed the scaled arc, as it must"
