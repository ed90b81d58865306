#!/usr/bin/env bash
# usage: tb/unit/run_loop.sh [lanes ...]   (default: 3, as in rtl/txfb.v)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/loop}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes=("$@")
if [ ${#lanes[@]} -eq 0 ]; then
  lanes=(3)
fi

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for model in RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$sram/$model" ] || { echo "FAIL: $sram/$model not found"; exit 1; }
done

mkdir -p "$build"
python3 "$root/tb/unit/txfb_loop_vectors.py" "$build/vectors" 1

status=0
for lane_count in "${lanes[@]}"; do
  for engine_fast in 0 1; do
    name=lanes${lane_count}_fast${engine_fast}
    iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" \
      -P txfb_loop_tb.MAC_LANES="$lane_count" \
      -P txfb_loop_tb.VECTOR_DIR="\"$build/vectors\"" \
      "$root/tb/unit/txfb_loop_tb.sv" \
      "$root"/rtl/txfb_peak.v "$root"/rtl/txfb_polyphase.v "$root"/rtl/txfb_mac_lane.v "$root"/rtl/txfb_transform_multiplier.v "$root"/rtl/txfb_transform_compressor.v \
      "$root"/rtl/txfb_sram_1p64x64.v "$root"/rtl/txfb_sram_2p256x32.v \
      "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    if timeout 1200 vvp -n "$build/$name.vvp" "+engine_fast=$engine_fast" > "$build/$name.log" 2>&1 \
       && grep -q '^PASS' "$build/$name.log"; then
      echo "PASS $name: $(grep 'pass A' "$build/$name.log")"
    else
      echo "FAIL $name (log $build/$name.log)"
      grep -E 'ERROR|FAIL' "$build/$name.log" | head -20 || true
      status=1
    fi
  done
done
exit $status
