#!/usr/bin/env bash
# Load throughput of the workload run at two held-store buffer sizes
#
# usage: scripts/store_entries_sweep.sh [--entries "6 12"] [--tolerance 0.01]
# The bench is built against a copy of the RTL under build/ with the STORE_ENTRIES default
# replaced, so rtl/ is never touched. Both load figures of the workload must agree within the
# tolerance (relative to the larger value) between the two sizes.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
entries="6 12"
tolerance=0.01
while [ $# -gt 0 ]; do
  case "$1" in
    --entries) entries="$2"; shift 2 ;;
    --tolerance) tolerance="$2"; shift 2 ;;
    *) echo "store_entries_sweep: unknown argument $1" >&2; exit 2 ;;
  esac
done

work="$root/build/tb/sweep"
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# file lists from design.json
read_list() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print(' '.join($1))"
}
rtl_files=$(read_list "d['files']")
bench_files=$(read_list "d['bench']['files']")
bench_inc=$(read_list "['-I'+p for p in d['bench']['inc']]")
bench_top=$(read_list "[d['bench']['top']]")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# behavioural clock gate cell, written at run time so that no kit file is copied
cells="$work/sg13g2_slgcp_1.v"
cat > "$cells" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL

declare -A load mixed
for n in $entries; do
  copy="$work/entries_$n"
  mkdir -p "$copy/rtl"
  for f in $rtl_files; do
    cp "$f" "$copy/rtl/"
  done
  if ! grep -Eq 'STORE_ENTRIES[[:space:]]*=[[:space:]]*[0-9]+' "$copy/rtl/lsu.sv"; then
    echo "store_entries_sweep: no STORE_ENTRIES default found in rtl/lsu.sv" >&2
    exit 1
  fi
  sed -E -i "0,/STORE_ENTRIES[[:space:]]*=[[:space:]]*[0-9]+/s//STORE_ENTRIES = $n/" "$copy/rtl/lsu.sv"
  grep -Eq "STORE_ENTRIES = $n\b" "$copy/rtl/lsu.sv"

  copied=""
  for f in $rtl_files; do
    copied="$copied $copy/rtl/$(basename "$f")"
  done
  verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module "$bench_top" $bench_inc -Mdir "$copy/obj" -o sim \
    $models $cells $copied $bench_files > "$copy/build.log" 2>&1 || {
      echo "store_entries_sweep: build failed at $n entries, see $copy/build.log" >&2
      exit 1
    }
  "$copy/obj/sim" +test=workload +period_ns=7.5 > "$copy/run.log" 2>&1 || true
  # Verilator prints its own report after the bench's last line
  if ! grep -qx "BENCH PASS" "$copy/run.log" || grep -q "BENCH FAIL" "$copy/run.log"; then
    echo "store_entries_sweep: workload failed at $n entries:" >&2
    grep -m 5 "BENCH FAIL" "$copy/run.log" >&2 || tail -n 5 "$copy/run.log" >&2
    exit 1
  fi
  load[$n]=$(awk '$1 == "FIGURE" && $2 == "load_gbps" {print $3}' "$copy/run.log")
  mixed[$n]=$(awk '$1 == "FIGURE" && $2 == "mixed_load_gbps" {print $3}' "$copy/run.log")
  if [ -z "${load[$n]}" ] || [ -z "${mixed[$n]}" ]; then
    echo "store_entries_sweep: the workload at $n entries printed no load figures" >&2
    exit 1
  fi
  echo "STORE_ENTRIES=$n load_gbps ${load[$n]} mixed_load_gbps ${mixed[$n]}"
done

set -- $entries
first=$1
last=${!#}
status=0
for figure in load mixed; do
  declare -n values=$figure
  if ! python3 - "${values[$first]}" "${values[$last]}" "$tolerance" <<'EOF'
import sys
a, b, tolerance = (float(x) for x in sys.argv[1:4])
spread = abs(a - b) / max(a, b)
sys.exit(0 if spread <= tolerance else 1)
EOF
  then
    echo "store_entries_sweep: ${figure} load throughput ${values[$first]} at $first entries and ${values[$last]} at $last differ by more than $tolerance"
    status=1
  fi
  unset -n values
done
if [ $status -eq 0 ]; then
  echo "store_entries_sweep: PASS, both figures within $tolerance between $first and $last entries"
else
  echo "store_entries_sweep: FAIL"
fi
exit $status
