# Peak resident memory of each sign-off run, summed over its processes, in
# GB of 2^30 bytes. make signoff runs configurations side by side only while
# their peaks fit in the memory available at its start.
# The rows whose run is "estimate" were set high by hand before any run was
# measured, after four tops side by side ran out of 47 GB. make
# signoff-memory-table SIGNOFF_MEMORY_RUN=NAME writes the peaks that the
# runs of the last make signoff measured, naming that run, and the next
# release run is meant to replace every estimate this way.
configuration,peak_gb,run
txs_bank,12,estimate
txs_bank_eco,12,estimate
txs_filter,12,estimate
txs_bank_l8,12,estimate
txs_bank_l8_eco,12,estimate
txs_top,24,estimate
txs_top_eco,24,estimate
txs_top_l8,24,estimate
txs_top_l8_eco,24,estimate
