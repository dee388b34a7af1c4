#!/usr/bin/env bash
# Applies the empty-record ECO's patches to a copy of the sources
set -euo pipefail
cd "$(dirname "$0")/.."

dest=${1:-build/eco/empty_orders/src}
patches=(eco/empty_orders/*.patch)
if [ ! -e "${patches[0]}" ]; then
  echo "apply: no patch in eco/empty_orders" >&2
  exit 1
fi

# The copy is deleted first, so it must lie under build/.
target=$(realpath -m -s "$dest")
case "$target" in
  "$(pwd -P)"/build/?*) ;;
  *)
    echo "apply: $dest is not a folder under build/" >&2
    exit 1
    ;;
esac

rm -rf "$dest"
mkdir -p "$dest"
cp -a rtl tb model tests design.json "$dest"/

# A hunk placed with an offset or fuzz counts as unclean, because the release's sources
# must be exactly the ones the patches were made from.
for patch_file in "${patches[@]}"; do
  if ! output=$(patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d "$dest" < "$patch_file" 2>&1); then
    printf '%s\n' "$output" >&2
    echo "apply: $patch_file does not apply cleanly" >&2
    exit 1
  fi
  if grep -Eiq 'offset|fuzz|reversed|ignoring' <<< "$output"; then
    printf '%s\n' "$output" >&2
    echo "apply: $patch_file applies only with an offset" >&2
    exit 1
  fi
done
echo "apply: ${#patches[@]} patches applied in $dest"
