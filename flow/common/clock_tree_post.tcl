# After the tree: SRAM clocks, constraints against the tree, setup and hold

source $::env(FLOW_COMMON)/sram_clock.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

hang_sram_clocks
estimate_parasitics -placement

# Once more, since the SRAM buffers load the tree a little
source $::env(LEVEL_SDC)

# Every input may change 65 ps ahead of the mean clock edge, so hold takes
# far more buffers than the repair's default cap (a fifth of the cells).
# The RVT delay cells, which the platform bars with every *xp* cell, give
# about three times the delay of a BUFx2 in the same width.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -max_buffer_percent 40

# The repair gives back a hold fix whose setup cost it cannot win back, so
# a second round may take setup slack for hold, and setup is repaired after it
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent 40
repair_timing -setup -repair_tns 100

# The scan enable's tree, which the functional mode holds constant
source $::env(FLOW_COMMON)/scan_enable_hold.tcl
repair_scan_enable_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_sram_clocks $::env(REPORTS_DIR)/sram_clocks.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
