# Layout picture of a DEF: cells, macros, blocks and keep-outs, and with
# PICTURE_WIRES=1 the signal and clock wires too

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
if { ![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES) } {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Pixels across the die's longer side
set box [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr { max([$box dx], [$box dy]) }]]
save_image -resolution [expr { $longer / $::env(PICTURE_PIXELS) }] {*}$options $::env(PICTURE_PNG)
