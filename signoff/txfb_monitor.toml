include = "signoff/txfb_monitor.limits.toml"
design = "designs/txfb_monitor.json"
patience = 4

[vars]
layout = "build/txfb_monitor/6_final"

[files]
synth = "build/txfb_monitor/1_synth.v"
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

[[fault]]
patch = "tests/faults/slow_loop.patch"
fails = "bench"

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
