#!/usr/bin/env bash
# The project's own checks of the final layout, for what the sign-off command
# does not measure. Each check prints PASS or FAIL lines; a check that cannot
# run counts as failed. Run after the sign-off run, whose extracted
# parasitics and voltage map two of them read.
#
#   FLOW_DIR      flow folder (default build/flow)
#   FINAL_DIR     final views (default $FLOW_DIR/final)
#   SIGNOFF_DIR   the sign-off run's folder (default build/signoff/eder_sre)
#   CHECKS_DIR    where the logs go (default build/project_checks)
#   CHECKS        names of the checks to run (default all)
#   DESIGN_JSON   design file list for the reset check (default design.json)
set -uo pipefail

FLOW_DIR=${FLOW_DIR:-build/flow}
FINAL_DIR=${FINAL_DIR:-$FLOW_DIR/final}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/eder_sre}
CHECKS_DIR=${CHECKS_DIR:-build/project_checks}
THREADS=${THREADS:-4}
mkdir -p "$CHECKS_DIR"
summary=$CHECKS_DIR/summary.txt
: > "$summary"

# run NAME COMMAND...: runs one check, keeps its log, and records its PASS and
# FAIL lines; a check that exits non-zero or prints neither has failed.
run() {
  local name=$1
  shift
  if [ -n "${CHECKS:-}" ] && [[ " $CHECKS " != *" $name "* ]]; then
    return
  fi
  local log=$CHECKS_DIR/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local lines
  lines=$(grep -E '^(PASS|FAIL|N/A) ' "$log")
  if [ -n "$lines" ]; then
    echo "$lines" >> "$summary"
  fi
  if [ $status -ne 0 ] || [ -z "$lines" ]; then
    echo "FAIL $name: exit status $status, see $log" >> "$summary"
  fi
}

final_db=$FINAL_DIR/eder_sre.odb
spef_slow=$(ls "$SIGNOFF_DIR"/parasitics/*SS*.spef 2>/dev/null | head -1)

# utilization of the L, keep-outs, pin sides, macros, scan chains, layers
run floorplan env FLOW_DIR="$FLOW_DIR" CHECK_DB="$final_db" \
  openroad -no_init -exit -threads "$THREADS" scripts/check_floorplan.tcl
# SLVT share
run vt-share env CHECK_DB="$final_db" \
  openroad -no_init -exit -threads "$THREADS" scripts/vt_share.tcl
# micro-rotation loop paths at the slow corner, on extracted parasitics
run loop-paths env FLOW_DIR="$FLOW_DIR" LOOP_DB="$final_db" LOOP_SPEF="${spef_slow:-missing-slow-corner-spef}" \
  openroad -no_init -exit -threads "$THREADS" scripts/loop_paths.tcl
# drop along the SRAM columns
run sram-drop python3 scripts/sram_drop.py --signoff "$SIGNOFF_DIR" --def "$FINAL_DIR/eder_sre.def"
# scan shift through every chain of the final netlist
run scan-shift env FLOW_DIR="$FLOW_DIR" SCAN_DB="$final_db" DFT_DIR="$CHECKS_DIR/dft" bash scripts/scan_shift.sh
# four-state reset check
run x-check env DFT_DIR="$CHECKS_DIR/dft" bash scripts/x_check.sh
# LEF abstract of the L
run abstract python3 scripts/check_abstract.py "$FINAL_DIR/eder_sre.lef"
# clock-pin slew: judged only where the SDC limits clock-path slew
run clock-slew bash scripts/clock_slew.sh

cat "$summary"
if grep -q '^FAIL ' "$summary"; then
  exit 1
fi
