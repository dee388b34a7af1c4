#!/usr/bin/env bash
# Four-state reset check of the eder_sre RTL in Icarus
set -euo pipefail

out_dir=${DFT_DIR:-build/dft}/xcheck
mkdir -p "$out_dir"
rm -f "$out_dir"/{eder_sre_rtl.v,x_check.vvp,x_check.log}

# design files
# XCHECK_REPLACE names a file that stands in for the RTL file of the same name.
files=()
replaced=0
for file in $(python3 scripts/design_files.py); do
  if [ -n "${XCHECK_REPLACE:-}" ] && [ "$(basename "$file")" = "$(basename "$XCHECK_REPLACE")" ]; then
    file=$XCHECK_REPLACE
    replaced=1
  fi
  files+=("$file")
done
if [ -n "${XCHECK_REPLACE:-}" ] && [ "$replaced" -eq 0 ]; then
  echo "x_check: $XCHECK_REPLACE replaces no design file"
  exit 1
fi

# elaboration
# Icarus does not take packed array parameters, which the RTL uses, so slang
# elaborates the design and yosys writes it out as plain Verilog after proc
# only. Each if and case becomes a multiplexer, which passes an unknown select
# on instead of taking the else branch. The RTL is read as synthesis reads it
# (--compat=vcs), since peak_in uses job_count one block ahead of its
# declaration, which a strict read rejects.
yosys -q -l "$out_dir/elaborate.log" -p "read_slang --compat=vcs --top eder_sre ${files[*]} \
  tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.sv; \
  hierarchy -top eder_sre; proc; opt_clean; write_verilog -noattr $out_dir/eder_sre_rtl.v"

# state lists
# A name that is not in the design is an error, so the lists cannot go stale.
lanes=$(sed -n 's/^\s*parameter int LANES = \([0-9]*\);/\1/p' rtl/eder_sre_pkg.sv)
test -n "$lanes"
compute_state=(
  u_capture.state u_capture.synchronized u_capture.beat_valid u_capture.buffer_state u_capture.dropped_count
  u_peak_in.synchronized u_peak_in.packet_valid u_peak_in.job_count u_peak_in.order_count u_peak_in.bind_valid
  u_mixer.state u_mixer.release_valid u_mixer.snap_valid
  u_covariance.state u_covariance.busy u_covariance.hold_valid u_covariance.normalized_valid
  u_covariance.write_count u_covariance.cov_valid
  u_jacobi.state u_jacobi.cov_ready u_jacobi.eig_valid
  u_order_freq.state u_order_freq.issue_valid u_order_freq.res_valid
  u_pairing.state u_pairing.record u_pairing.rec_valid
  u_det_fifo.working u_det_fifo.committed u_det_fifo.crossing_gray u_det_fifo.read_gray_clk
)
for k in 0 1 2 3; do
  compute_state+=("u_jacobi.g_angle[$k].u_angle_unit.live")
done
for ((l = 0; l < lanes; l++)); do
  compute_state+=("u_jacobi.g_lane[$l].u_rotation_lane.busy")
done
fabric_state=(u_det_fifo.read_pointer u_det_fifo.read_gray u_det_fifo.crossing_gray_fabric u_det_fifo.det_valid)

grep -oP '^\s*(reg|wire)( \[[^]]*\])? \\\K\S+(?= ;)' "$out_dir/eder_sre_rtl.v" > "$out_dir/names.txt"
write_list() {
  local list=$1
  shift
  : > "$out_dir/$list"
  for name in "$@"; do
    if ! grep -qxF "$name" "$out_dir/names.txt"; then
      echo "x_check: $name is not in the design"
      echo "FAIL x-check: see $out_dir"
      exit 1
    fi
    echo "expect_known(\"$name\", dut.\\$name );" >> "$out_dir/$list"
  done
}
write_list compute_state.svh "${compute_state[@]}"
write_list fabric_state.svh "${fabric_state[@]}"

# simulation
iverilog -g2012 -I "$out_dir" -o "$out_dir/x_check.vvp" -s x_check_tb \
  "$out_dir/eder_sre_rtl.v" tests/xcheck/x_check_tb.sv 2>&1 | tee "$out_dir/compile.log"
timeout 600 vvp -n "$out_dir/x_check.vvp" 2>&1 | tee "$out_dir/x_check.log"

# verdict
# The summary line must be there and report no unknown value.
if ! grep -q '^x_check: [1-9][0-9]* checks, 0 unknown$' "$out_dir/x_check.log"; then
  echo "FAIL x-check: see $out_dir"
  exit 1
fi
echo "PASS x-check: no control output unknown after reset"
