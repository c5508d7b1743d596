# Partition grid: M1 and M2 rails, M5 straps over cells and macros. The
# straps are the partition's supply pins, which the top joins from M6.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}

# The macros' M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}
