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
