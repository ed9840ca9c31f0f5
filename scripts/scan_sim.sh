#!/bin/bash
# Scan shift simulation of a netlist: scan_sim.sh NETLIST CHAIN_LISTING OUT_DIR [--break CHAIN]

set -euo pipefail

netlist=$1
listing=$2
out=$3
broken=
if [[ ${4:-} == --break ]]; then
  broken=$5
fi

fail() {
  echo "SCAN SIM FAIL: $*"
  exit 1
}

for file in "$netlist" "$listing"; do
  [[ -s $file ]] || fail "no $file"
done
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$out"

# cell models
# Flop and latch outputs get a delay of 1 ns. Without it a flop behind a
# longer clock path can take the new value of the flop before it.
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -s $library ]] || fail "no $library"
TMPDIR=/tmp yosys -q -l "$out/models.log" \
  -p "read_liberty -ignore_miss_func $library; write_verilog -noattr $out/cells_raw.v" ||
  fail "yosys could not read $library"
{
  echo '`timescale 1ns/1ps'
  sed -e 's/ <= / <= #1 /' "$out/cells_raw.v"
} > "$out/cells.v"
grep -q '<= #1 ' "$out/cells.v" || fail "no flop model in $out/cells.v"

# chain lengths from the stitch listing (chain, clock, position, instance)
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '$1 == chain' "$listing" | wc -l)
  (( length > 0 )) || fail "chain $chain is not in $listing"
  lengths+=("+length$chain=$length")
done

# bad input: the middle flop of the chain to break loses its scan input in a
# copy of the netlist
design=$netlist
if [[ -n $broken ]]; then
  flop=$(awk -v chain=$broken '$1 == chain { names[n++] = $4 } END { if (n) print names[int(n / 2)] }' "$listing" | tr -d '\\')
  [[ -n $flop ]] || fail "chain $broken is not in $listing"
  if [[ ! $flop =~ ^[A-Za-z_][A-Za-z0-9_\$]*$ ]]; then
    flop="\\$flop"
  fi
  design=$out/broken.v
  awk -v flop="$flop" '
    index($0, " " flop " ") { inside = 1; found = 1 }
    inside && sub(/\.SCD\([^)]*\)/, ".SCD()") { inside = 0; opened = 1 }
    { print }
    END { exit !(found && opened) }' "$netlist" > "$design" ||
    fail "could not open the scan input of $flop in a copy of $netlist"
  echo "chain $broken opened at $flop"
fi

# build and run
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/cells.v" scripts/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$design" scripts/scan_shift_tb.sv > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log" || true; fail "iverilog could not build the simulation"; }
status=0
timeout 900 vvp -n "$out/scan_shift.vvp" "${lengths[@]}" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$out/sim.log" || true
(( status != 124 )) || fail "time-out after 900 s"
(( status == 0 )) || fail "vvp stopped with status $status"
grep -q '^SCAN SHIFT PASS$' "$out/sim.log" || fail "shift mismatch, see $out/sim.log"
echo "SCAN SIM PASS: ${lengths[*]}"
