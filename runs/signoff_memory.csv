# Peak resident memory of each sign-off run, summed over its processes, in
# GB of 2^30 bytes. make signoff runs configurations side by side only while
# their peaks fit in the memory available at its start.
# Every peak was measured by the whole sign-off record run of its
# configuration on layout spares-5 (--record; five partitions side by side,
# then the tops two at a time), the largest 19.9 GB for txs_top with one
# process of 11.0 GB in its drc check. Four tops side by side once ran out
# of 47 GB. make signoff-memory-table SIGNOFF_MEMORY_RUN=NAME writes the
# peaks that the runs of the last make signoff measured.
configuration,peak_gb,run
txs_bank,5.30,spares-5 record
txs_bank_eco,5.27,spares-5 record
txs_filter,3.55,spares-5 record
txs_bank_l8,5.95,spares-5 record
txs_bank_l8_eco,5.63,spares-5 record
txs_top,19.90,spares-5 record
txs_top_eco,16.54,spares-5 record
txs_top_l8,16.38,spares-5 record
txs_top_l8_eco,17.34,spares-5 record
