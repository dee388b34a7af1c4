#!/bin/bash
# Streams the final DEF to GDS with KLayout, merging the standard cells' GDS.
#
# Uses the flow's own KLayout scripts (generate_klayout_tech.py writes a .lyt
# whose LEF paths are absolute, so the DEF's folder does not matter, and
# def2stream.py merges the cells). The SRAM has no GDS in the kit; its cell
# stays empty, as GDS_ALLOW_EMPTY allows, and the sign-off reads it from its
# LEF. Settings come from $FLOW_DIR/final_settings.sh, printed by the flow.
set -euo pipefail
FLOW_DIR=${FLOW_DIR:-build/flow}
FINAL_DIR=${FINAL_DIR:-$FLOW_DIR/final}
source "$FLOW_DIR/final_settings.sh"
: "${FLOW_HOME:?FLOW_HOME is not set}"
command -v klayout >/dev/null || { echo "FAIL stream: klayout not found" >&2; exit 1; }
test -s "$FINAL_DIR/eder_sre.def" || { echo "FAIL stream: $FINAL_DIR/eder_sre.def missing" >&2; exit 1; }

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KLAYOUT_TECH_FILE" \
  --output "$FINAL_DIR/klayout.lyt" \
  --lef-files $TECH_LEF $SC_LEF $ADDITIONAL_LEFS \
  --reference-dir "$FINAL_DIR"

rm -f "$FINAL_DIR/eder_sre.gds"
GDS_ALLOW_EMPTY="$GDS_ALLOW_EMPTY" klayout -zz \
  -rd design_name=eder_sre \
  -rd in_def="$FINAL_DIR/eder_sre.def" \
  -rd in_files="$GDS_FILES" \
  -rd seal_file="" \
  -rd out_file="$FINAL_DIR/eder_sre.gds" \
  -rd tech_file="$FINAL_DIR/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$FINAL_DIR/eder_sre.gds" || { echo "FAIL stream: no GDS written" >&2; exit 1; }
echo "stream: $FINAL_DIR/eder_sre.gds"
