# AFTER GLOBAL ROUTING (POST_GLOBAL_ROUTE_TCL)
# The clock taps are chosen again on the router's parasitics
# (grt_balance.tcl), then slew, setup and hold are repaired on the same
# route (grt_repair.tcl). Run 015 repaired in a second session that routed
# the design again, and that route undid the taps chosen here.
source flow/buxton_pmb/grt_balance.tcl
source flow/buxton_pmb/grt_repair.tcl
