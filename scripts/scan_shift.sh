#!/usr/bin/env bash
# Scan shift simulation of the placed eder_sre netlist through all 16 chains
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
out_dir=${DFT_DIR:-build/dft}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out_dir"
rm -f "$out_dir"/{eder_sre_scan.v,scan_chains.txt,scan_shift.vvp,scan_shift.log}

# netlist and chain table
# SCAN_NETLIST puts another netlist in the simulation, still held to the
# chains of the database.
FLOW_DIR=$flow_dir DFT_DIR=$out_dir openroad -no_init -exit -threads 4 scripts/scan_shift.tcl \
  2>&1 | tee "$out_dir/scan_netlist.log"
netlist=${SCAN_NETLIST:-$out_dir/eder_sre_scan.v}
test -s "$netlist"
test "$(wc -l < "$out_dir/scan_chains.txt")" -eq 16

# cell models
# The kit's models carry only the RVT names, so the LVT and SLVT names are
# made from them here. The user primitives are defined in two of the files,
# so they are taken once, from the INVBUF file. Every flop output gets 20 ps,
# because with zero delays a flop behind a clock gate would see its
# neighbour's new value on the same edge. Icarus rejects ifnone on an edge path
# (the set-reset flop has three), and those zero path delays are dropped.
cells=$out_dir/asap7_cells.v
models=$(ls "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' "$kit"/stdcell/asap7sc7p5t_INVBUF_RVT_*.v > "$cells"
for vt in L SL; do
  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $models \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/" \
          -e '/^\s*ifnone (\(pos\|neg\)edge/d' \
          -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.02) (\2, int_fwire_\3);/' >> "$cells"
done

# simulation
iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$netlist" "$cells" tests/models/fakeram_256x64.sv \
  2>&1 | tee "$out_dir/scan_compile.log"
timeout 1800 vvp -n "$out_dir/scan_shift.vvp" +chains="$out_dir/scan_chains.txt" \
  2>&1 | tee "$out_dir/scan_shift.log"

# verdict
# Anything but 16 chain lines and a clean total is a failure.
chains=$(grep -c '^chain [0-9]*: .*, pass$' "$out_dir/scan_shift.log" || true)
if ! grep -q '^16 passed, 0 failed$' "$out_dir/scan_shift.log" || [ "$chains" -ne 16 ]; then
  echo "FAIL scan-shift: see $out_dir/scan_shift.log"
  exit 1
fi
echo "PASS scan-shift: 16 chains shifted through"
