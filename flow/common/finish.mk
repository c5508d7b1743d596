# Final report and GDS

export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_timing.tcl
