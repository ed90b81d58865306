#!/bin/sh
# four-state simulation of the RTL from reset: no control output may be unknown
set -e
rtl=${1:-rtl}
out=${2:-build/fourstate}
command -v iverilog >/dev/null || { echo "FOURSTATE FAIL: iverilog missing"; exit 1; }
test -n "$PDK_ROOT" || { echo "FOURSTATE FAIL: PDK_ROOT unset"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
# a revision's defines, such as TXFB_NOTCH_MONITOR, come in FOURSTATE_DEFINES
defines=""
for define in ${FOURSTATE_DEFINES:-}; do defines="$defines -D$define"; done
iverilog -g2012 -DFUNCTIONAL $defines -o "$out/sim" -s txfb_fourstate_tb \
  tests/fourstate/txfb_fourstate_tb.v "$rtl"/*.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v
timeout 300 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | grep -v "^VCD" | tail -8
grep -q "^FOURSTATE PASS" "$out/sim.log"
