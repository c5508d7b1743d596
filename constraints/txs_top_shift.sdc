# Scan shift of the top, read ahead of txs_top.sdc
set ::shift_mode 1

# Shift enable
# Held high for the whole shift mode, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode
# High in every test mode: the reset synchronisers are bypassed so that scan
# controls the resets.
set_case_analysis 1 [get_ports test_mode]
