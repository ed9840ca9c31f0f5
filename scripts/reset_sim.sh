#!/bin/bash
# Four-state reset simulation of the RTL: reset_sim.sh OUT_DIR [--drop-reset]

set -euo pipefail

out=$1
drop=${2:-}

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in design.json "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [[ -s $file ]] || fail "no $file"
done

# RTL copy
# Icarus 13 parses no concurrent assertion, so the copy drops them.
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json lists no RTL"
copies=()
for file in $files; do
  [[ -s $file ]] || fail "no $file"
  copy=$out/rtl/$(basename "$file")
  sed -e '/^\s*\w\+:\s*assert property (.*);\s*$/d' "$file" > "$copy"
  if grep -q 'assert property' "$copy"; then
    fail "an assertion in $file spans lines"
  fi
  copies+=("$copy")
done

# bad input: fault_uncorrectable without its reset
if [[ $drop == --drop-reset ]]; then
  fault=$out/rtl/lsu_fault.sv
  lines=$(wc -l < "$fault")
  sed -i '/^\s*fault_uncorrectable <= 1'"'"'b0;$/d' "$fault"
  (( $(wc -l < "$fault") == lines - 1 )) || fail "no reset of fault_uncorrectable in rtl/lsu_fault.sv"
  echo "fault_uncorrectable has no reset in $fault"
fi

# build and run
iverilog -g2012 -DFUNCTIONAL -o "$out/reset.vvp" -s reset_tb \
  scripts/models/sg13g2_slgcp_1.v scripts/models/sg13g2_mux2_1.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "${copies[@]}" scripts/reset_tb.sv > "$out/compile.log" 2>&1 ||
  { grep -v sorry "$out/compile.log" | tail -20 || true; fail "iverilog could not build the simulation"; }
status=0
timeout 600 vvp -n "$out/reset.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(RESET|m_req_ready|[0-9.]+ ns:)' "$out/sim.log" || true
(( status != 124 )) || fail "time-out after 600 s"
(( status == 0 )) || fail "vvp stopped with status $status"
grep -q '^RESET SIM PASS' "$out/sim.log" || fail "unknown control outputs, see $out/sim.log"
