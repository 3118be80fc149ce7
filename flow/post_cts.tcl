# Port budgets follow the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives each port its
# reference register, then setup and hold are repaired and the cells legalized.
set ::clock_tree_built 1
read_sdc $::env(ASD_SDC)
repair_timing_helper
detailed_placement
