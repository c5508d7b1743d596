# A routed partition as a block of the top: its abstract and the timing view
# of the one corner in CORNERS. Each corner needs a session of its own, since
# with several loaded every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port drivers stay out, or the view would count the clock port's driver
# into every arc
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The view serves both modes, so the scan enable is left free and its
# setup and hold arcs reach the top, whose own constraints hold it low in
# the functional mode and leave it free in shift
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# The top derates the block's arcs itself, so they are written without it
unset_timing_derate
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
