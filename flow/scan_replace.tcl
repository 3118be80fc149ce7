# Scan flip-flops
# Every flip-flop is swapped for its scan twin here, ahead of the power grid, because
# scan_replace fails on this kit once the grid exists. scan_chains.tcl stitches the chains
# after global placement.
scan_replace

source $::env(ASD_ROOT)/flow/unit_report.tcl
