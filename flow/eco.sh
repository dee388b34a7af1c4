#!/bin/bash
# eder_sre post-route ECO rounds (flow/eco.tcl does each step)
#
# Round 0 checks the routed database $ECO_IN. While something fails and
# rounds are left, a round repairs and routes again, and the next check reads
# the result. A round whose check does not lower the failing count ends the
# stage. The database with the lowest count is written to $ECO_OUT, and the
# counts per round to $ECO_REPORTS/rounds.txt.
set -euo pipefail
: "${FLOW_DIR:?}" "${ECO_IN:?}" "${ECO_OUT:?}" "${ECO_REPORTS:?}" "${ECO_ROUNDS:?}" "${ECO_THREADS:?}"
work=$FLOW_DIR/eco_work
rm -rf "$work" "$ECO_REPORTS"
mkdir -p "$work" "$ECO_REPORTS"
step() {
  ECO_STEP=$1 ECO_ROUND=$2 ECO_IN=$3 ECO_OUT=$4 ECO_REPAIR=$5 \
    openroad -no_init -exit -threads "$ECO_THREADS" flow/eco.tcl
}
# With no rounds, one step checks the routed database and makes the swaps
# that change no wire (flow/eco.tcl, base-layer ECO).
if [ "$ECO_ROUNDS" -eq 0 ]; then
  step swap 0 "$ECO_IN" "$work/swaps.txt" 0
  export ECO_SWAPS=$work/swaps.txt
  step apply 0 "$ECO_IN" "$ECO_OUT" 0
  echo "round 0: $ECO_IN: failing $(cat "$ECO_REPORTS/round0.count"); after the swaps: failing $(cat "$ECO_REPORTS/swapped.count")" | tee -a "$ECO_REPORTS/rounds.txt"
  exit 0
fi
db=$ECO_IN
best_db=
best=
for round in $(seq 0 "$ECO_ROUNDS"); do
  repair=0
  if [ "$round" -lt "$ECO_ROUNDS" ]; then
    repair=1
  fi
  step check "$round" "$db" "$work/repaired_$round.odb" "$repair"
  count=$(cat "$ECO_REPORTS/round$round.count")
  case $count in
    ''|*[!0-9]*) echo "eco: unreadable count '$count' in round $round" >&2; exit 1 ;;
  esac
  echo "round $round: $db: failing $count" | tee -a "$ECO_REPORTS/rounds.txt"
  if [ -z "$best" ] || [ "$count" -lt "$best" ]; then
    best=$count
    best_db=$db
  else
    echo "eco: round $round did not lower the failing count ($best to $count); stopping" | tee -a "$ECO_REPORTS/rounds.txt"
    break
  fi
  if [ "$count" -eq 0 ] || [ "$repair" -eq 0 ]; then
    break
  fi
  step route "$round" "$work/repaired_$round.odb" "$work/routed_$((round + 1)).odb" 0
  db=$work/routed_$((round + 1)).odb
done
echo "eco: kept $best_db, failing count $best" | tee -a "$ECO_REPORTS/rounds.txt"
cp "$best_db" "$ECO_OUT"
