# Cache bank partition (times in ps, loads in fF)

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

# The SRAM macros have a typical view only, so they take 10% each way,
# on their checks as well as their delays.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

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
# flop and its output buffer take 100, a wire across the top with its
# repeaters 250, a channel of at most 12 um 50.
#
#   hold_      100 flag flop + 250 top wire + 50 skew            in   400
#              leaves 570 for the OR at the pins, its fan-out to
#              the stage gates (300) and the gates' setup (150)
#   miss_hold  250 top wire + 300 OR and fan-out + 150 gate      out  750
#              setup + 50 skew, leaving 220 for the flag flop
#   lkp_       100 top lookup flop + 250 across a bank column    in   400
#              + 50 skew, leaving 570 for the tag address mux,
#              the macro's setup (55) and its early clock (50)
#   fill_      100 top beat register + 280 top wire + 50 skew    in   430
#              (the far column's wire crosses the near column;
#              250 left flat timing 8 ps short)
#   rst_n      100 top reset pipeline flop + 250 + 50            in   400
#   miss_,     250 top wire + 250 fill arbiter select + 50       out  600
#   fill_*addr setup + 50 skew
#   tex_       150 over column B + 370 filter gather (OR of      out  570
#              four banks, gate and setup) + 50 skew, leaving 400
#   scan_en,   400 top port budget + 250 top wire                in   650
#   scan_in
#   scan_out   250 top wire + 450 top port budget                out  700
#
# In shift mode the top gives each scan port 4000 of the 10 ns period, so
# the scan inputs, scan_en among them, take that and the same 250 of top
# wire.
#
#   scan_en,   4000 top port budget + 250 top wire               in  4250
#   scan_in
#   scan_out   250 top wire + 4000 top port budget               out 4250
#
# Earliest arrivals, for hold
#
# Each input's minimum delay is its sender's earliest arrival at FF, less 50
# of skew across levels and the clock OCV (5% of the sender's and our own
# clock arrival at FF). The arrival is the sending flop's clock-to-output
# with the top's shortest wire and repeaters to our first cell, read from a
# routed top by flow/input_arrivals.tcl, without the top's own hold buffers,
# the least over the four banks. Each figure from a register is rounded down
# to 5 ps, so that a later top placement may move it a little; those from a
# top port and its input buffer, which the placement hardly moves, to 1 ps.
# Flat hold at FF proves each figure.
#
# Four decoder lanes: the top of route-12, with 21 of OCV (both clocks at
# about 210). The top of route-13, laid out against these budgets, read some
# arrivals earlier (lkp_ 85.9 ps, tex_ 133.7 ps), which leaves 61 and 54 ps
# of the 71 ps allowance there; flat hold at FF passes on it. Budgets taken
# from the least of both tops gave the bank a clock tree one level deeper
# (242.5 ps of insertion, 314 to 322 ps flat, over the 300 ps limit), so
# these stand.
#
#   hold_      a bank's flag flop through the top              67.8 - 71    -5
#   lkp_       top lookup flop and wire                        99.3 - 71    25
#   fill_      top beat register over column A                 99.1 - 71    25
#   rst_n      top reset pipeline flop                        169.1 - 71    95
#   scan_en,   top port (from the top's mean clock) and its    25.9 - 71   -46
#   scan_in    input buffer
#
# Eight decoder lanes: the derivative's own top (runs/route_txs_top_l8.rst),
# whose banks are wider and whose own logic stands 30 um further west. Both
# clocks arrive at about 148 at FF there, so the OCV is 15 and the allowance
# 65.
#
#   hold_      a bank's flag flop through the top              60.7 - 65    -5
#   lkp_       top lookup flop and wire                        75.4 - 65    10
#   fill_      top beat register over column A                113.1 - 65    45
#   rst_n      top reset pipeline flop                        151.3 - 65    85
#   scan_en,   top port (from the top's mean clock) and its    20.5 - 65   -45
#   scan_in    input buffer
#
# Every session that reads this file gives the lane count (DECODER_LANES):
# the layout flow, the late change, synthesis, the own checks, the hand-off
# views and each sign-off configuration in both modes. A session without it
# stops here rather than take either set. Synthesis also reads this file at
# two lanes for the lane trial (LANE_TRIAL), where no layout gives arrivals;
# it times no hold, so the minimum input delays are left out there.
if {![info exists ::env(DECODER_LANES)]} {
  error "txs_bank.sdc: DECODER_LANES is not set, and the minimum input delays depend on it"
}
set min_delays 1
switch -- $::env(DECODER_LANES) {
  8 { lassign {-5 10 45 85 -45} hold_min lookup_min fill_min reset_min scan_min }
  4 { lassign {-5 25 25 95 -46} hold_min lookup_min fill_min reset_min scan_min }
  default {
    if {![info exists ::env(LANE_TRIAL)]} {
      error "txs_bank.sdc: no minimum input delays are derived for $::env(DECODER_LANES) decoder lanes"
    }
    set min_delays 0
  }
}

# Global hold
set_input_delay {*}$core -max 400 [get_ports {hold_miss* hold_stall}]
set_output_delay {*}$core -max 750 [get_ports miss_hold]
set_output_delay {*}$core -min 0 [get_ports miss_hold]

# Lookup
set_input_delay {*}$core -max 400 [get_ports {lkp_*}]

# Fill beats and fill requests
set_input_delay {*}$core -max 430 [get_ports {fill_valid fill_plane fill_data*}]
set_output_delay {*}$core -max 600 [get_ports {miss_luma miss_chroma miss_sweep fill_luma_addr* fill_chroma_addr*}]
set_output_delay {*}$core -min 0 [get_ports {miss_luma miss_chroma miss_sweep fill_luma_addr* fill_chroma_addr*}]

# Texels
set_output_delay {*}$core -max 570 [get_ports {tex_*}]
set_output_delay {*}$core -min 0 [get_ports {tex_*}]

# Reset
set_input_delay {*}$core -max 400 [get_ports rst_n]

# Scan
set scan_budget [expr {$::shift_mode ? 4250 : 650}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in*}]
set_output_delay {*}$core -max [expr {$::shift_mode ? 4250 : 700}] [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]

# Minimum input delays, from the table of the lane count above
if {$min_delays} {
  set_input_delay {*}$core -min $hold_min [get_ports {hold_miss* hold_stall}]
  set_input_delay {*}$core -min $lookup_min [get_ports {lkp_*}]
  set_input_delay {*}$core -min $fill_min [get_ports {fill_valid fill_plane fill_data*}]
  set_input_delay {*}$core -min $reset_min [get_ports rst_n]
  set_input_delay {*}$core -min $scan_min [get_ports scan_en]
  set_input_delay {*}$core -min $scan_min [get_ports {scan_in*}]
}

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
