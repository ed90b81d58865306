#!/bin/sh
# stream unit and DAC FIFO unit bench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/stream"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$out"

for tool in python3 iverilog vvp verilator; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 2; }
done

# older releases never open the gate cell of the kit
iverilog -V 2>&1 | grep -q "version 1[3-9]" || { echo "iverilog 13 or later needed"; exit 2; }

rtl="$root/rtl/txfb_stream.v $root/rtl/txfb_config_regs.v $root/rtl/txfb_response.v
  $root/rtl/txfb_dac_fifo.v $root/rtl/txfb_clock_control.v $root/rtl/txfb_sync.v
  $root/rtl/txfb_reset_sync.v $root/rtl/txfb_clock_gate.v $root/rtl/txfb_sram_1p256x16.v"

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -I"$root/rtl" --top-module txfb_stream \
  $root/rtl/txfb_stream.v $root/rtl/txfb_config_regs.v $root/rtl/txfb_response.v \
  $root/rtl/txfb_sram_1p256x16.v -Wno-DECLFILENAME \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  +define+FUNCTIONAL -Wno-EOFNEWLINE
verilator --lint-only -Wall -Wno-SYNCASYNCNET -I"$root/rtl" --top-module txfb_dac_fifo \
  $root/rtl/txfb_dac_fifo.v $root/rtl/txfb_sync.v

python3 "$root/tb/unit/txfb_stream_vectors.py" "$out"

iverilog -g2012 -DFUNCTIONAL -o "$out/stream_tb.vvp" \
  "$root/tb/unit/txfb_stream_tb.sv" $rtl \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }

cd "$out"
timeout 600 vvp -n stream_tb.vvp | tee run.log
grep -qx "BENCH PASS" run.log
! grep -q "^ERROR\|BENCH FAIL" run.log
