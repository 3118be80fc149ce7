# Base revision
design = "design.json"

[files]
synth = "build/asd_top-base/results/1_synth.v"
odb = "build/asd_top-base/results/6_final.odb"
gds = "build/asd_top-base/results/6_final.gds"

[power]
mode = "func"
corner = "slow_1p08V_125C"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
