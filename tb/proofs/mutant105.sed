# Mutant 105: '!entry_valid[i]' stuck at 1 in the clock gate enable of entry 3
# alone, so that entry 3 also loads on a write into a full buffer
# lines: 2
s/^module txs_filter_result (/module txs_filter_result_mutant (/
s/^  assign entry_enable = {entry_load\[3:1\], entry_load\[0\] || !rst_n};$/  assign entry_enable = {entry_load[3] || (!read \&\& write \&\& below_valid[3]), entry_load[2:1], entry_load[0] || !rst_n};/
