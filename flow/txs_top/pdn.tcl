# Top grid: rails and M5 straps in the own logic, M6 straps over everything
# landing on the partitions' M5 straps, M7 straps, and wide M8 and M9 straps
# that sign-off feeds under the bump pads (each rail's bumps on 50 um).
# Each rail has an M8 strap every 12.5 um. With one every 50 um the M7 straps
# carried the banks' current too far, and column B dropped 3.8% against
# 2.5%, and with one every 25 um still 2.7%.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 12.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays break the cut spacing of V6 and V8 on this kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their supply pins are M5 straps, joined from the M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {txs_bank txs_filter} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M5 M6}
