# Request port that stays ready while the banks sweep: the sweep check must
# fail on it
# lines: 1
s/^      ready_q <= (count_next != 2'd2) \&\& !requests_blocked \&\& !tag_sweep;$/      ready_q <= (count_next != 2'd2) \&\& !requests_blocked;/
