# Peak resident memory of each sign-off run, summed over its processes, in
# GB of 2^30 bytes. make signoff runs configurations side by side only while
# their peaks fit in the memory available at its start.
# The partitions' and both base tops' peaks were measured by their whole
# sign-off record runs of layout spares-5 (--record, five partitions side by
# side, then the two base tops side by side). The tops with the late change
# were signed off in that record with --only runs, which the table does not
# take as measured: their rows are estimates, 20 GB, from txs_top's 19.9 GB
# (its largest process, 11.0 GB, in the drc check), since four tops side by
# side once ran out of 47 GB. make signoff-memory-table SIGNOFF_MEMORY_RUN=NAME
# writes the peaks that the runs of the last make signoff measured.
configuration,peak_gb,run
txs_bank,5.30,spares-5 record
txs_bank_eco,5.27,spares-5 record
txs_filter,3.55,spares-5 record
txs_bank_l8,5.95,spares-5 record
txs_bank_l8_eco,5.63,spares-5 record
txs_top,19.90,spares-5 record
txs_top_eco,20,estimate
txs_top_l8,16.38,spares-5 record
txs_top_l8_eco,20,estimate
