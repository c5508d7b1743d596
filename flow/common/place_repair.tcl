# Setup repair after placement, twice, with the cells legalized in between:
# at the top the legalizer moved crowded channel cells far enough to lose
# 60 ps. Hold waits for the clock tree, where the macros' early clock takes
# most of it.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

source $::env(FLOW_COMMON)/density_regions.tcl
lift_density_regions
detailed_placement
restore_density_regions
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
