source $::env(FLOW_COMMON)/density_regions.tcl
lift_density_regions
