# Functional mode of the top, read ahead of txs_top.sdc

# Test mode
# Low in functional operation, so that each reset reaches its domain only
# through the synchroniser and not through the test-mode bypass.
set_case_analysis 0 [get_ports test_mode]

# Scan enable
# Held low in functional operation. Its tree reaches every scan flop and
# clock gate of the five partitions and the top, and is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Scan data
# With SE low a scan flop takes D, yet the library gives SI one setup and one
# hold check without a condition on SE beside those that need SE high, and
# the timer keeps such checks under case analysis. Setup at SI is cut here,
# in the partitions' flops as well, and timed in shift mode. Hold at SI
# stays: it does not depend on the period, so it equals the shift mode's
# check, and the layout, which reads this mode alone, repairs it. The scan
# outputs stay timed as well, as plain register outputs with budget to
# spare. The layout's own checks prove that SE is low at every pin that this
# names.
set scan_data [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data] > 0} {
  set_false_path -setup -to $scan_data
}
