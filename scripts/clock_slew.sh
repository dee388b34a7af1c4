#!/usr/bin/env bash
# Clock-pin slew at every corner and mode is the project's to check only where
# an SDC limits clock-path slew (set_max_transition -clock_path). The mode
# SDCs set no such limit, so the check has nothing to judge, and it says so;
# the day an SDC sets one, this script fails until a measurement stands here.
set -euo pipefail
sdcs=(constraints/func.sdc constraints/shift.sdc)
for sdc in "${sdcs[@]}"; do
  test -s "$sdc" || { echo "FAIL clock-slew: $sdc missing"; exit 1; }
done
if grep -n 'set_max_transition' "${sdcs[@]}" | grep -q -- '-clock_path'; then
  echo "FAIL clock-slew: an SDC limits clock-path slew and no measurement is written yet"
  exit 1
fi
echo "N/A clock-slew: neither mode's SDC limits clock-path slew (${sdcs[*]})"
