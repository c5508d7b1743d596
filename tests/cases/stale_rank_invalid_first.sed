# Late change with the stale way ranked below an invalid way: the stale rule
# applies only while both ways are valid, so a lookup that finds its block
# stale in way 0 with way 1 invalid allocates way 1 and the block sits in
# both ways. Applies to the patched RTL
# file: txs_bank_plane.sv
# lines: 1
s/^    if (data_stale) begin$/    if (data_stale \&\& tag_rdata[WAY_WIDTH-1] \&\& tag_rdata[2*WAY_WIDTH-1]) begin/
