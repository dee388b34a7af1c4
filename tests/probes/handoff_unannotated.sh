#!/usr/bin/env bash
# Probe for the hand-off Liberty session's parasitics check: a copy of the
# hand-off SPEF with the first net's *D_NET section cut out. The Liberty step
# of scripts/handoff.tcl must stop on it, naming drivers with loads and no
# extracted parasitics; this script passes only if it does.
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
handoff=${HANDOFF_DIR:-$flow_dir/handoff}
probe=$flow_dir/probe_handoff
mkdir -p "$probe" "$flow_dir/logs"
test -s "$handoff/eder_sre.spef"

# drop the first *D_NET section, up to and including its *END
awk 'BEGIN {state = 0}
     state == 0 && /^\*D_NET/ {state = 1; next}
     state == 1 {if (/^\*END/) state = 2; next}
     {print}' "$handoff/eder_sre.spef" > "$probe/eder_sre.spef"
cut=$(( $(grep -c '^\*D_NET' "$handoff/eder_sre.spef") - $(grep -c '^\*D_NET' "$probe/eder_sre.spef") ))
test "$cut" -eq 1

log=$flow_dir/logs/probe_handoff.log
if FLOW_DIR=$flow_dir HANDOFF_STEP=liberty HANDOFF_CORNER=slow HANDOFF_DB=$flow_dir/final/eder_sre.odb HANDOFF_DIR=$probe \
    openroad -no_init -exit -threads "${THREADS:-8}" scripts/handoff.tcl > "$log" 2>&1; then
  echo "probe-handoff: the Liberty step passed a SPEF with a net cut out"
  exit 1
fi
grep 'drivers with loads have no extracted parasitics' "$log"
echo "probe-handoff: the Liberty step stopped on the cut net, as it must"
