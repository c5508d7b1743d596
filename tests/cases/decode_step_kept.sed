# Decoder whose step count keeps its value through a core reset, so a reset
# inside a full block's decode leaves the next decode started part way. The
# run starts from zeros, since from an unknown count every run fails at
# power-up: the decoder run must fail in the resets around a decode
# file: txs_bank_decoder.sv
# lanes: 4
# start: zero
# section: core reset around a decode
# lines: 1
s/^      step <= '0;$/      step <= step;/
