# Functional mode of the top, read ahead of txs_top.sdc

# Test mode
# Low in functional operation, so that each reset reaches its domain only
# through the synchroniser and not through the test-mode bypass.
set_case_analysis 0 [get_ports test_mode]

# Scan enable
# Held low in functional operation. Its tree reaches every scan flop and
# clock gate of the five partitions and the top, and is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]
