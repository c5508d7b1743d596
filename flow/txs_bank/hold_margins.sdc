# Layout flow only: extra hold margin on the scan inputs
#
# The layout flow reads this after the bank's constraints; sign-off, the own
# checks and the hand-off read the constraints alone.
#
# Each scan input feeds the first flop of its chain, whose clock can come
# out 15 to 20 ps after the port's reference register. With the spares in
# the chains, chain 3 began at a decoder operand register 16.5 ps behind it,
# and the common 10 ps margin left +3.6 ps at the fast corner in sign-off
# (bank spares-1). The scan inputs get 20 ps more, as at the top.
set_input_delay {*}$core -min [expr {$scan_min - 20}] [get_ports {scan_in*}]
