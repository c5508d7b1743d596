# Top before global routing, in laypnr's own commands

# laypnr's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. After the top's global route that took
# 10,500 buffers, and the north margin overflowed to 308% of its tracks.
set_signoff_parts -noise_cures 0

# Clock wires longer than 40 um, the trunks among them, keep to M6 and M7.
# Left to itself the router took the main trunk down the channel on M5 and
# the branch to the own logic through the gap between the banks of column A
# on M4, which took 81 ps over 156 um.
set block [ord::get_db_block]
set reach [expr { 40 * [$block getDbUnitsPerMicron] }]
set long_clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set box [$net getTermBBox]
  if { [$box getDX] + [$box getDY] > $reach } {
    lappend long_clock_nets [get_nets [$net getName]]
  }
}
puts "Clock nets on M6 and M7: [llength $long_clock_nets]"
set_net_routing -layers M6-M7 $long_clock_nets

# The repair on the global routes pads no end that meets the hold margin
# (-hold_missed_only), which the stock flow's call cannot be given, so the
# command is wrapped for this stage. By default laypnr also pads ends that
# meet the margin narrowly, a register's within about 8 ps of it, and the
# ring clock's 2,156 staging to snapshot ends lie across that line, so their
# count followed chance in the snapshot gates' lag (Top clock tree and
# routing, section Hold buffers traced).
if { [llength [info commands repair_timing_padding]] == 0 } {
  rename repair_timing repair_timing_padding
  proc repair_timing { args } {
    puts "repair_timing [join $args] -hold_missed_only"
    repair_timing_padding {*}$args -hold_missed_only
  }
}
