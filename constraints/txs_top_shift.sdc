# Scan shift of the top, read ahead of txs_top.sdc
set ::shift_mode 1

# Shift enable
# scan_en is left free here, with the input delays of the shared file, so
# that its tree to every scan flop's SE pin and every clock gate's test
# enable is timed at both corners: setup for the switch between shift and
# capture within the period, hold against the earliest change that the
# minimum input delay allows. The functional paths are timed here as well,
# at the shift period.

# Test mode
# High in every test mode: the reset synchronisers are bypassed so that scan
# controls the resets.
set_case_analysis 1 [get_ports test_mode]
