#!/bin/sh
# usage: tb/unit/run_transform.sh [symbols] [seed]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/transform/unit"
symbols="${1:-16}"
seed="${2:-1}"

for tool in python3 iverilog vvp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
sram="${PDK_ROOT:?FAIL: PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
if [ ! -f "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" ]; then
  echo "FAIL: SRAM models not found in $sram"
  exit 1
fi

mkdir -p "$out"
python3 "$root/tb/unit/transform_vectors.py" --out "$out" --symbols "$symbols" --seed "$seed"

iverilog -g2012 -DFUNCTIONAL -s txfb_transform_tb -o "$out/txfb_transform_tb.vvp" \
  "$root/tb/unit/txfb_transform_tb.sv" \
  "$root/rtl/txfb_transform.v" \
  "$root/rtl/txfb_transform_butterfly.v" \
  "$root/rtl/txfb_transform_multiplier.v" \
  "$root/rtl/txfb_transform_compressor.v" \
  "$root/rtl/txfb_twiddle_rom.v" \
  "$root/rtl/txfb_sram_1p64x64.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

status=0
timeout 1200 vvp -n "$out/txfb_transform_tb.vvp" +vectors="$out" +symbols="$symbols" \
  > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulator exit status $status"
  exit 1
fi
if grep -q FAIL "$out/sim.log" || ! grep -q '^PASS$' "$out/sim.log"; then
  exit 1
fi
