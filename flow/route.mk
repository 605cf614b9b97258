# Pyrope-PREC routing and final settings

# Global routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vt_recover.tcl
# Setup and hold are repaired again on the global routes, at both corners, with the margins of the clock tree stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Antenna repair after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
