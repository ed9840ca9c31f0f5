#!/bin/bash
# Flops behind the TCM's pin flops: check_tcm_resets.sh OUT_DIR [RTL_DIR]
#
# A flop whose output reaches the TCM's pin, row or word flops within one
# cycle must not clear asynchronously, or a reset between edges could make
# those flops load a write from before the reset with a row or word from
# after it. Only the clk reset synchronizer's output flop may have an
# asynchronous reset there.

set -euo pipefail

out=$1
rtl=${2:-rtl}
allowed="u_clk_reset.stage2"

fail() {
  echo "TCM RESETS FAIL: $*"
  exit 1
}

command -v yosys > /dev/null || fail "no yosys on PATH"
[[ -s design.json ]] || fail "no design.json"
mkdir -p "$out"

files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  [[ -s $rtl/$(basename "$file") ]] || fail "no $rtl/$(basename "$file")"
  files+=("$rtl/$(basename "$file")")
done

# one register level behind the four TCM SRAMs
cat > "$out/query.ys" <<YOSYS
read_slang ${files[*]} scripts/models/sram_blackboxes.v scripts/models/sg13g2_slgcp_1.v scripts/models/sg13g2_mux2_1.v --top lsu -D SYNTHESIS --ignore-assertions
proc
flatten
opt_clean -purge
select -set pins c:u_tcm.u_tcm_h*.u_macro %ci*:-\$aldff[D,CLK,AD,ALOAD]:-\$dff[D,CLK]:-\$dlatch[D,EN]:-RM_IHPSG13_1P_256x48_c2_bm_bist[A_DOUT]
select -set pin_flops @pins t:\$dff %i
select -set behind @pin_flops %ci1:+\$dff[D] %ci*:-\$aldff[D,CLK,AD,ALOAD]:-\$dff[D,CLK]:-\$dlatch[D,EN]:-RM_IHPSG13_1P_256x48_c2_bm_bist[A_DOUT]:-RM_IHPSG13_1P_64x64_c2_bm_bist[A_DOUT]
tee -o $out/pin_flops.txt select -list @pin_flops
tee -o $out/async.txt select -list @behind t:\$aldff %i
tee -o $out/sync.txt select -list @behind t:\$dff %i
YOSYS
yosys -q -s "$out/query.ys" > "$out/yosys.log" 2>&1 || fail "yosys stopped (see $out/yosys.log)"
for list in pin_flops async sync; do
  [[ -f $out/$list.txt ]] || fail "yosys wrote no $list.txt"
done

names() {
  sed -e 's/^[^\/]*\///' -e 's/^\$driver\$//' -e 's/\[[0-9]*\]//g' "$1" | sort -u
}

pins=$(names "$out/pin_flops.txt" | wc -l)
(( pins >= 5 )) || fail "found $pins TCM pin flop groups, expected enable, write, read, row and word"
echo "TCM pin flops: $(names "$out/pin_flops.txt" | tr '\n' ' ')"
echo "without asynchronous reset behind them: $(names "$out/sync.txt" | wc -l) flop groups"
bad=$(names "$out/async.txt" | grep -vx "$allowed" || true)
[[ -z $bad ]] || fail "asynchronous reset behind the TCM pin flops: $(echo $bad)"
echo "TCM RESETS PASS: only $allowed clears asynchronously behind the TCM pin flops"
