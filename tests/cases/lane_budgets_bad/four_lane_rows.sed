# The eight-lane bank with the late change as it was configured before each
# mode gave the lane count: no DECODER_LANES and the four-lane lookup row
/^vars = { DECODER_LANES = "8" }$/d
/^name = \["lkp_\*"\]$/{n;s/^input_ns = \[0\.010, 0\.4\]$/input_ns = [0.025, 0.4]/}
