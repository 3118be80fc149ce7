# Base revision
design = "design.json"

[files]
synth = "build/asd_top-base/results/1_synth.v"
odb = "build/asd_top-base/close/results/6_final.odb"
gds = "build/asd_top-base/close/results/6_final.gds"

[power]
mode = "func"
corner = "$power_corner"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Hand-off views as committed, equal to those that make views VIEW=base builds
[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/asd_top-base/*.lib"

[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/asd_top-base/*.lef"

[[rebuilt]]
committed = "views/base/asd_top_func.sdc"
built = "build/views/asd_top-base/asd_top_func.sdc"

[[rebuilt]]
committed = "views/base/asd_top_shift.sdc"
built = "build/views/asd_top-base/asd_top_shift.sdc"
