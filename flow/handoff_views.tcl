# Timing view of one corner and the abstract of a routed level

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_ODB)

# The SDC comes without set_driving_cell, or the model would count the
# clock port's driver into every arc
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The view serves both modes, so the scan enable is left free and its setup
# and hold arcs reach the integrator, whose test mode times them
unset_case_analysis [get_ports scan_en]

# The integrator derates the block's arcs
unset_timing_derate
read_spef $::env(HANDOFF_SPEF)

write_timing_model -scene $corner $::env(HANDOFF_LIB)
if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
