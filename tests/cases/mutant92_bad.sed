# Plane whose hit record names the way that was hit instead of the other one:
# a real fault, which the plane proof must reject
# lines: 2
s/^module txs_bank_plane #(/module txs_bank_plane_mutant #(/
s/^      nru\[data_set\] <= !data_way;$/      nru[data_set] <= data_way;/
