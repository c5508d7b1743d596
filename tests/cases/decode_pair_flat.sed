# Decoder that takes a chroma pair as flat whenever its Cb block is flat, so
# a pair of a flat Cb and a full Cr block is stored after one cycle: the
# decoder run must fail in its decode times of every kind
# file: txs_bank_decoder.sv
# lanes: 2
# section: decode time of every kind of fill
# lines: 1
s/^  assign pair_flat = !cb_terms\[FULL_BIT\] & !cr_terms\[FULL_BIT\];$/  assign pair_flat = !cb_terms[FULL_BIT];/
