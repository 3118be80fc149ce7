include = "signoff/asd_top.limits.toml"
name = "asd_top-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/asd_top-$variant/results/1_synth.v"
odb = "build/asd_top-$variant/results/6_final.odb"
gds = "build/asd_top-$variant/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
