# REPAIR AFTER THE TREE
# ORFS unsets SDC_FILE before this stage, so the path comes as PMB_FLOW_SDC.
# Reading the SDC again with the tree built puts the port delays on the mean
# clock arrival, which the stock repair would leave at the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(PMB_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
