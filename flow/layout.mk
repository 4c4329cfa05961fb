# Layout settings of mcg from the clock tree on, by stage, on top of the
# floorplan and placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree's own timing repair is skipped: the hook after the tree reads the
# constraints again first, so that port budgets count from the built tree.
export PRE_CTS_TCL  = $(MCG_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(MCG_FLOW)/cts_repair.tcl

# Slew repair aims 10% under the limits, so at most 288 ps against the
# 320 ps of the constraints. Run so12-release left a window register's
# 148 um output at 310 ps at SS, which the routed wire had made worse than
# the estimate that the repair saw.
export SLEW_MARGIN = 10

# Setup repair aims 20 ps past zero, at the tree and on the global routes.
# Sign-off read the window's input port paths 9 ps short where the repair had
# left them at zero.
export SETUP_SLACK_MARGIN = 20

# Global route. The stage's own repair is skipped for the hook's, which
# repairs setup with scan_en held low as sign-off's functional mode does.
export PRE_GLOBAL_ROUTE_TCL    = $(MCG_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL   = $(MCG_FLOW)/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Final report, with the supplies connected by domain before the flow's own
# global connection runs
export PRE_FINAL_REPORT_TCL = $(MCG_FLOW)/final_prepare.tcl
export PWR_NETS_VOLTAGES    = VDD 0.7 VDD_CMP 0.7
export GND_NETS_VOLTAGES    = VSS 0.0
