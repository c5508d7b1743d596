# Layout flow only: extra hold margin on the fill response and scan inputs
#
# The layout flow reads this after the top's constraints; sign-off, the own
# checks and the hand-off read the constraints alone.
#
# Hold repair at the top runs with the flow's common 10 ps margin. The fill
# beat registers sit behind a clock gate whose leaves came out about 40 ps
# after the port registers' mean, and routing moved those leaves by up to
# 19 ps, so that a 10 ps margin on their inputs from the fill response port
# left -3.0 ps at the fast corner after routing. Those inputs alone get 20 ps
# more, by a minimum input delay 20 ps below the specification's 0 ps. A 30 ps
# margin on every path, as before, put a hold buffer on nearly every scan link
# of the top's own registers (5,221 of 5,712 hold buffers on top route-11).
set_input_delay {*}$core -min -20 [get_ports {fill_rsp_valid fill_rsp_data*}]

# The scan inputs feed the first flop of each chain, whose clock can come out
# 25 ps after the registers' mean. On top route-16 routing took 10 ps of the
# 10 ps margin at scan_in[21] (+0.1 ps at sign-off into
# u_config.config_q[766]), so the scan inputs get 20 ps more too.
set_input_delay {*}$core -min -20 [get_ports $core_scan_in]
set_input_delay {*}$ring -min -20 [get_ports $ring_scan_in]

# The ring node's inputs lost 3 to 9 ps of the margin to routing once the
# repair on the global routes stopped padding ends that meet it (+1.3 ps at
# sign-off into u_ring.in_data_q[1]), so they get 20 ps more as well.
set_input_delay {*}$ring -min -20 [get_ports {ring_in_data* ring_in_frame}]
