include = "signoff/txfb_monitor.limits.toml"
design = "designs/txfb_monitor_eco1.json"
patience = 4

[vars]
layout = "build/txfb_monitor_eco1/6_final"

[files]
synth = "build/txfb_monitor_eco1/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/txfb.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/txfb.sdc"]
vars = { MODE = "scan_shift" }

[[crossing]]
scheme = "qualified"
from = ["u_dac_fifo.storage"]
reason = "FIFO words, read on the DAC side only once the write pointer has passed their slot through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2_reg"]
reason = "the synchronized core reset clears the DAC side at once and is released there through two dac_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_dac_fifo.*"]
reason = "Gray-coded FIFO pointers and the flush handshake, each through a two-stage synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from dac_clk flops to clk flops"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "dac_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "dac_rst_n"]
modes = ["scan_shift"]
reason = "test_mode takes both resets straight from their ports, which the tester holds deasserted during shift"

[frozen]
start = "build/txfb_monitor/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the repeat flags are an ECO on the final layout of txfb_monitor: new cells go into free sites and no placed cell moves"

[[mutants.keep]]
module = "txfb_clock_control"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_clock_gate"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_dac_fifo"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_notch_multiplier"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_notch_table"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_peak"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_polyphase"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_reset_sync"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_sram_1p256x16"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[mutants.keep]]
module = "txfb_transform"
reason = "unchanged from txfb_monitor, whose mutants ran at its own level"

[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "nets_rerouted"
max = 270

# the patched copy is made by make eco1-source, which the fault's copy of build/ holds
[[fault]]
patch = "tests/faults/eco1_chain_across_bursts.patch"
fails = "bench"
