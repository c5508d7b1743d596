# Result buffer whose entry 2 also loads on a write while it is valid, so a
# result written behind three others overwrites the third: a real fault,
# which the result proof must reject
# lines: 2
s/^module txs_filter_result (/module txs_filter_result_mutant (/
s/^  assign entry_enable = {entry_load\[3:1\], entry_load\[0\] || !rst_n};$/  assign entry_enable = {entry_load[3], entry_load[2] || (!read \&\& write \&\& below_valid[2]), entry_load[1], entry_load[0] || !rst_n};/
