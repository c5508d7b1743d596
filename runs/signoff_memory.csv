# Peak resident memory of each sign-off run, summed over its processes, in
# GB of 2^30 bytes. make signoff runs configurations side by side only while
# their peaks fit in the memory available at its start.
# Every peak was measured by release 1.2's release run (make signoff
# SIGNOFF_PARALLEL=5 SIGNOFF_ARGS="-j 3 --release" on layout spares-6: five
# partitions side by side, then the tops two at a time), the largest
# 17.2 GB for txs_top with one process of 10.3 GB. The whole record runs of
# spares-5 (-j 4) had peaked at up to 19.9 GB. Four tops side by side once
# ran out of 47 GB. make signoff-memory-table SIGNOFF_MEMORY_RUN=NAME writes
# the peaks that the runs of the last make signoff measured.
configuration,peak_gb,run
txs_bank,5.8,scan-1-record
txs_bank_eco,5.2,scan-1-record
txs_filter,3.5,scan-1-record
txs_bank_l8,6.8,scan-1-record
txs_bank_l8_eco,6.3,scan-1-record
txs_top,19,scan-1-record
txs_top_eco,17.6,scan-1-record
txs_top_l8,20.5,scan-1-record
txs_top_l8_eco,17,scan-1-record
