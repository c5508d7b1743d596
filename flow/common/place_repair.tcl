# Setup repair after placement, twice, with the cells legalized in between:
# at the top the legalizer moved crowded channel cells far enough to lose
# 60 ps. Hold waits for the clock tree, where the macros' early clock takes
# most of it.

# The SRAMs will be clocked SRAM_CLOCK_LEAD ahead of the registers, which
# costs the paths into them as much setup, so their ideal clock carries that
# lead here. It lives only in this session: the saved constraints are the
# floorplan's.
source $::env(FLOW_COMMON)/sram_clock.tcl
lead_sram_clocks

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
