#!/usr/bin/env bash
# Regenerates the ECO's cases with its patched model and compares them with the patched ones
set -euo pipefail
cd "$(dirname "$0")/.."

scratch=build/eco/empty_orders/check
bash eco/apply.sh "$scratch/src" > /dev/null
cases=${1:-$scratch/src/tests/cases}
nco_table=${2:-$scratch/src/rtl/nco_table.sv}

# generate
rm -rf "$scratch/cases"
mkdir -p "$scratch/cases"
python3 "$scratch/src/model/gen_cases.py" --out "$scratch/cases"
python3 "$scratch/src/model/gen_nco_table.py" --out "$scratch/nco_table.sv" > /dev/null

# compare
generated=("$scratch"/cases/*)
if [ "${#generated[@]}" -lt 6 ]; then
  echo "check_cases: the generator wrote ${#generated[@]} files" >&2
  exit 1
fi
differ=0
for file in "${generated[@]}"; do
  name=$(basename "$file")
  if ! cmp -s "$file" "$cases/$name"; then
    echo "check_cases: $cases/$name differs from the patched model's"
    differ=$((differ + 1))
  fi
done
if ! cmp -s "$scratch/nco_table.sv" "$nco_table"; then
  echo "check_cases: $nco_table differs from the patched model's"
  differ=$((differ + 1))
fi
if [ "$differ" -ne 0 ]; then
  echo "check_cases: FAIL, differing files: $differ"
  exit 1
fi
echo "check_cases: pass, ${#generated[@]} case files and the NCO table equal the patched model's"
