# Before the tree

# Clock wires are estimated as M5, where the tree is routed, and not at the
# platform's mean of all layers (51 against 19 ohm/um)
set_wire_rc -clock -layer M5

# Clock gates
# The RTL wrapper instantiates ICGx1, whose weak output took 34 ps into the
# buffer below each gate of the bank. CLOCK_GATE_CELL has the same pins,
# function and clock pin load (2.1 fF) and takes about 24 ps there.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] && $master != $gate_master } {
    puts "Clock gate: [$inst getName] [$master getName] -> $::env(CLOCK_GATE_CELL)"
    $inst swapMaster $gate_master
  }
}

# The density limits steer global placement only. Every detailed placement
# from here on would take them for hard blockages and empty them, so they are
# dropped for good.
source $::env(FLOW_COMMON)/density_regions.tcl
lift_density_regions

# The SRAM clock pins leave the clock net, so that the tree is balanced over
# the registers alone; the post-tree hook hangs them on it again
source $::env(FLOW_COMMON)/sram_clock.tcl
foreach iterm [sram_clock_iterms] {
  puts "SRAM clock: [[$iterm getInst] getName]/clk off [[$iterm getNet] getName] until the tree stands"
  $iterm disconnect
}
