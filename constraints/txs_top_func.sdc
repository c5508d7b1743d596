# Functional mode of the top, read ahead of txs_top.sdc

# Test mode
# Low in functional operation, so that each reset reaches its domain only
# through the synchroniser and not through the test-mode bypass.
set_case_analysis 0 [get_ports test_mode]
