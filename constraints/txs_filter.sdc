# Filter partition (times in ps, loads in fF)

# Mode
# The shift file sets this before it reads us; the layout flow reads us alone.
if {![info exists ::shift_mode]} { set ::shift_mode 0 }

# Core clock
# At global routing the stock layout flow defines it anew with a tightened
# period, writes a reference SDC and puts it back, with a warning each time.
set core_period [expr {$::shift_mode ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Boundary drivers and loads
# A view-writing session sets ::skip_port_drivers, since the timing model
# would count the driver of the clock port into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Port budgets
#
# Each path across the boundary gets one cycle of 1000 less 30 of
# uncertainty and 50 of skew across levels, shared as below. The sender's
# flop and its output buffer take 100, a wire across the whole top with its
# repeaters 250, one across a single bank column (about 130 um with the
# channels, as from the banks' pin channel over column B to us) 150, and one
# through the 5.4 um east margin to the result ports 50.
#
#   hold_       100 flag flop + 250 top wire + 50 skew           in   400
#               leaves 570 for the OR at the pins, its fan-out to
#               the stage gates (300) and the gates' setup (150)
#   stall_full  250 top wire + 300 OR and fan-out + 150 gate     out  750
#               setup + 50 skew, leaving 220 for the flag flop
#   tex_        400 bank texel flop and output + 150 across      in   600
#               column B + 50 skew, leaving 370 for the OR of
#               four banks (the bank keeps its 570 out)
#   smp_, mat_  100 top flop + 250 across both bank columns      in   400
#               + 50 skew
#   rst_n       100 top reset pipeline flop + 150 + 50           in   300
#   res_ready   400 top port budget + 50 east margin, with 100  in   550
#               to spare, since sign-off's port limits ask 550
#   res_valid,  50 east margin + 450 top port budget, with 100   out  600
#   res_data    to spare as for res_ready (rst_n to res_valid,
#               which the reset gates, keeps 70 for the gate and
#               the pin buffers)
#   scan_en,    400 top port budget + 250 top wire               in   650
#   scan_in
#   scan_out    250 top wire + 450 top port budget               out  700
#
# In shift mode the top gives each scan port 4000 of the 10 ns period, so
# the scan inputs, scan_en among them, take that and the same 250 of top
# wire.
#
#   scan_en,    4000 top port budget + 250 top wire              in  4250
#   scan_in
#   scan_out    250 top wire + 4000 top port budget              out 4250
#
# Earliest arrivals, for hold
#
# Each input's minimum delay is its sender's earliest arrival at FF, less 50
# of skew across levels and 21 of clock OCV (5% of the sender's and our own
# clock arrival at FF, each about 210). The arrival is the sending flop's
# clock-to-output with the top's shortest wire and repeaters to our first
# cell, read from the routed top of route-12 by flow/input_arrivals.tcl,
# without the top's own hold buffers, the least over the four banks for the
# texels. Each figure from a register is rounded down to 5 ps, so that a
# later top placement may move it a little; those from a top port and its
# input buffer, which the placement hardly moves, to 1 ps. Flat hold at FF
# proves each figure. The top of route-13, laid out against these
# budgets, read some arrivals earlier (lkp_ 85.9 ps, tex_ 133.7 ps), which
# leaves 61 and 54 ps of the 71 ps allowance there; flat hold at FF passes
# on it. Budgets taken from the least of both tops gave the bank a clock
# tree one level deeper (242.5 ps of insertion, 314 to 322 ps flat, over the
# 300 ps limit), so these stand.
#
#   hold_       our own result FIFO flag through the top        75.8 - 71     0
#   tex_        bank texel flop, its output path and the       152.9 - 71    80
#               channel
#   smp_        top side-data flop and wire                    193.6 - 71   120
#   mat_        top configuration flop and wire                159.7 - 71    85
#   res_ready   top port (from the top's mean clock) and its    13.2 - 71   -58
#               input buffer
#   rst_n       top reset pipeline flop                        183.3 - 71   110
#   scan_en,    top port and its input buffer                   22.5 - 71   -49
#   scan_in

# Global hold
set_input_delay {*}$core -max 400 [get_ports {hold_miss* hold_stall}]
set_input_delay {*}$core -min 0 [get_ports {hold_miss* hold_stall}]
set_output_delay {*}$core -max 750 [get_ports stall_full]
set_output_delay {*}$core -min 0 [get_ports stall_full]

# Texels
set_input_delay {*}$core -max 600 [get_ports {tex_*}]
set_input_delay {*}$core -min 80 [get_ports {tex_*}]

# Sample side data and matrix
set_input_delay {*}$core -max 400 [get_ports {smp_* mat_*}]
set_input_delay {*}$core -min 120 [get_ports {smp_*}]
set_input_delay {*}$core -min 85 [get_ports {mat_*}]

# Result
set_input_delay {*}$core -max 550 [get_ports res_ready]
set_input_delay {*}$core -min -58 [get_ports res_ready]
set_output_delay {*}$core -max 600 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# Reset
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 110 [get_ports rst_n]

# Scan
set scan_budget [expr {$::shift_mode ? 4250 : 650}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min -49 [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core -min -49 [get_ports {scan_in*}]
set_output_delay {*}$core -max [expr {$::shift_mode ? 4250 : 700}] [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]

# Scan enable
# Held low in functional operation, as at the top, and timed in shift mode.
# The layout reads this mode, and repairs hold on the scan enable's tree in
# a pass of its own with the port free after the clock tree is built.
# With the port free in the functional mode (then 65 ps ahead of the mean
# clock edge at the earliest and 650 ps after it at the latest), each SE pin
# had a window of about 15 ps between hold at the fast corner and setup at
# the slow one, and 1,500 of them fell outside it.
if {!$::shift_mode} {
  # Static outside shift mode
  set_case_analysis 0 [get_ports scan_en]

  # Scan data
  # With SE low a scan flop takes D, yet the library gives SI one setup and
  # one hold check without a condition on SE beside those that need SE high,
  # and the timer keeps such checks under case analysis. Setup at SI is cut
  # here and timed in shift mode. Hold at SI stays: it does not depend on the
  # period, so it equals the shift mode's check, and the layout, which reads
  # this mode alone, repairs it. The scan outputs stay timed as well, as
  # plain register outputs with budget to spare. The layout's own checks
  # prove that SE is low at every pin that this names. The timing views
  # leave the cut out, as every exception with -to, so the top times setup
  # at scan_in against them, which is tighter than this mode.
  set scan_data [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_data] > 0} {
    set_false_path -setup -to $scan_data
  }
}
