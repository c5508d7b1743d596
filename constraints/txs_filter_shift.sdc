# Scan shift of the filter, read ahead of txs_filter.sdc
set ::shift_mode 1

# Shift enable
# Held high for the whole shift mode, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
