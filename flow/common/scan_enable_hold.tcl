# Hold on the scan enable's tree, as the shift mode times it
#
# The layout reads the functional constraints, where scan_en is held low, so
# no repair sees its tree. The shift mode leaves the port free with the
# minimum input delay of the functional mode (each partition's from the
# top's earliest arrival, 0 at the top), and on a layout repaired in the
# functional mode alone the SE pins nearest the port missed hold there at
# the fast corner by up to 68 ps. For one repair the port is freed, and its
# setup is cut: the shift mode times that setup against its 10 ns period,
# with more than 3.8 ns to spare, where this session's functional period
# would ask for what no mode needs. The functional paths time as before, so
# the repair meets the scan enable's misses. The case analysis then stands
# again and the cut goes, so the stage's constraints are the functional ones.
proc scan_enable_hold_slack { port } {
  set paths [find_timing_paths -path_delay min -from $port]
  if { [llength $paths] == 0 } {
    error "scan enable: no hold path from [get_full_name $port] is timed"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc repair_scan_enable_hold {} {
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $port
  set_false_path -setup -from $port
  puts "scan enable: worst hold slack before its repair [scan_enable_hold_slack $port] ps"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
  puts "scan enable: worst hold slack after its repair [scan_enable_hold_slack $port] ps"
  unset_path_exceptions -setup -from $port
  set_case_analysis 0 $port
}
