# ECO revision: partial groups on TLAST, on the routed base
# make eco-rtl writes the patched copy and its design file under build/eco.
design = "build/eco/design.json"

[files]
synth = "build/asd_top-eco/results/1_synth.v"
odb = "build/asd_top-eco/close/results/6_final.odb"
gds = "build/asd_top-eco/close/results/6_final.gds"

# The workload of the revision's own cases
[power]
mode = "func"
corner = "$power_corner"
workload = "+test=workload +cases=build/eco/src/tests/cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Clock tree, macros, ports and outline of the base stay; the new flop hangs on an existing leaf
[frozen]
start = "build/asd_top-base/close/results/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_compare/skipping*"]
reason = "the compare unit's new skipping flip-flop is a sink added to an existing leaf of its gated clock"

# The revision's own targets
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# Hand-off views as committed, equal to those that make views VIEW=eco builds
[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/views/asd_top-eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/views/asd_top-eco/*.lef"

[[rebuilt]]
committed = "views/eco/asd_top_func.sdc"
built = "build/views/asd_top-eco/asd_top_func.sdc"

[[rebuilt]]
committed = "views/eco/asd_top_shift.sdc"
built = "build/views/asd_top-eco/asd_top_shift.sdc"
