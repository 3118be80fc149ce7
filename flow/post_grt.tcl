# Second repair round on the final guides
# The stock stage repairs, then reroutes the changed nets, and a rerouted net in a crowded
# coefficient channel can come back with a detour that no one repairs (run 3: a nor2 driving
# 2.6 mm of guides, 605 fF). Slew, capacitance and timing are repaired again here, with margins
# for the difference between guide and extracted parasitics, and the changed nets rerouted.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

# Figures on the final guides
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
