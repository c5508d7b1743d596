# Result buffer that raises stall_full at three entries, so the sample that
# misses behind ten hits is held before its lookup: the decoder run must
# fail in the stall cases
# file: txs_filter_result.sv
# lanes: 8
# section: result buffer full at the miss
# lines: 1
s/^  assign full = entry_valid\[3\];$/  assign full = entry_valid[2];/
