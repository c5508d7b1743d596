# Scan flops in place of plain flops, scan enable on every SE pin
#
# The cells differ in their pins, so each flop is made anew under its own
# name with the same connections; swapMaster refuses masters with other pins.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_term == "NULL" } {
  error "no port $::env(SCAN_ENABLE_PORT) for the scan enable"
}
set enable_net [$enable_term getNet]

# Plain flop to scan flop, with the same drive and Vt
set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx%s_ASAP7_75t_%s
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx%s_ASAP7_75t_%s
}

set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach { pattern template } $scan_twins {
    if { [regexp $pattern $master_name -> drive flavour] } {
      set twin [format $template $drive $flavour]
    }
  }
  if { $twin eq "" } {
    set master [$inst getMaster]
    if { [$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* $master_name] } {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }

  set twin_master [$db findMaster $twin]
  if { $twin_master == "NULL" } {
    error "scan cell $twin is not loaded"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops"
if { [llength $unscannable] > 0 } {
  puts "Scan: [llength $unscannable] sequential cells without a scan twin:"
  foreach entry $unscannable {
    puts "  $entry"
  }
  error "sequential cells without a scan twin"
}

# Each flop is made anew, and every exception that names a flop or one of its
# pins went with the old one: the setup cut at the scan data pins, and at the
# top the bounds and hold cuts of the crossings and the resets' exceptions.
# Read again, they name the scan flops.
source $::env(LEVEL_SDC)
