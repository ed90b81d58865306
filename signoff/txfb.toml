include = "signoff/txfb.limits.toml"
design = "designs/txfb.json"
patience = 4

[files]
synth = "build/txfb/1_synth.v"
odb = "build/txfb/6_final.odb"
gds = "build/txfb/6_final.gds"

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
scheme = "synchroniser"
from = ["u_dac_fifo.*"]
reason = "Gray-coded FIFO pointers and the flush handshake, each through a two-stage synchronizer"

[[fault]]
patch = "tests/faults/slow_loop.patch"
fails = "bench"
