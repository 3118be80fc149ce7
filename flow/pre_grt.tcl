# Channel B capacity
# Run r15's first build left bins of channel B one track over capacity (20 to 22 horizontal
# tracks a bin) after the global route's own repair, and its first route had needed five extra
# iterations. At 0.45 on Metal3 the same happened; at 0.40 both routes end without overflow.
# Placement keeps fastroute.tcl's 0.5, so the placed database is r13's.
set_global_routing_layer_adjustment Metal3 0.40
