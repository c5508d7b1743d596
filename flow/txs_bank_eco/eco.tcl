# Late change in metal and via layers alone, on the base bank's routed
# database: every new gate and register of the patch is a spare cell of the
# base layout, and only wires change

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] compare_paths.tcl]

# Base database with the sign-off parasitics
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach { corner name } { slow SS fast FF } {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}

set before_slow [report_compare_paths slow "base database"]
set before_fast [report_compare_paths fast "base database"]
puts $before_slow
puts $before_fast

set block [ord::get_db_block]
set new_insts {}
set touched_nets {}

# Netlist queries

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

# The one register whose name matches, e.g. u_luma.data_way*
proc register_matching { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one register matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] eq "CORE" && ![$master isSequential] }]
}

# 1 for a buffer, -1 for an inverter
proc buffer_polarity { inst } {
  set master [[$inst getMaster] getName]
  if { [string match INV* $master] } {
    return -1
  }
  if { [string match BUF* $master] || [string match HB* $master] } {
    return 1
  }
  error "[$inst getName] ($master) has one input but is neither a buffer nor an inverter"
}

# Gates reached forward from a net, as far as the next register or macro
proc forward_gates { net } {
  set seen [dict create]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_logic $inst] || [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] $inst
      lappend nets [output_net $inst]
    }
  }
  return $seen
}

# Gates in the fan-in of a net, back to registers, macros and ports
proc backward_gates { net } {
  set seen [dict create]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    set inst [driver_inst $current]
    if { $inst == "NULL" || ![is_logic $inst] || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] $inst
    foreach iterm [signal_inputs $inst] {
      lappend nets [$iterm getNet]
    }
  }
  return $seen
}

# The inputs of a register's D driver that come from a cone, and the others
proc split_inputs { register cone } {
  set driver [driver_inst [pin_net $register D]]
  if { $driver == "NULL" || ![is_logic $driver] } {
    error "[$register getName]/D has no gate in front of it"
  }
  set inside {}
  set outside {}
  foreach iterm [signal_inputs $driver] {
    set source [driver_inst [$iterm getNet]]
    if { $source != "NULL" && [dict exists $cone [$source getName]] } {
      lappend inside $iterm
    } else {
      lappend outside $iterm
    }
  }
  return [list $driver $inside $outside]
}

# Edits

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "net $name exists already"
  }
  lappend ::touched_nets $net
  return $net
}

proc touch { net } {
  if { [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}

# Spares
# A gate of the patch takes a spare of its own master, or where none is left
# (a copy of a compare cone gate that the layout's repair resized) one of the
# same function, which is the master's name without the drive: AND5x2 takes
# AND5x1.
proc family { master_name } {
  if { ![regexp {^([A-Z]+[0-9]*)x} $master_name -> name] } {
    error "no function in master name $master_name"
  }
  return $name
}

set free_spares [dict create]
set spare_ties [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst getMaster] isSequential] } {
    lappend spare_flops $inst
    continue
  }
  set tie ""
  foreach iterm [signal_inputs $inst] {
    set tie [$iterm getNet]
  }
  if { $tie eq "" || ![string match *_tie_lo [$tie getName]] } {
    error "spare [$inst getName] has no tied input"
  }
  dict set spare_ties [$inst getName] $tie
  dict lappend free_spares [family [[$inst getMaster] getName]] $inst
}
puts "ECO: [tcl::mathop::+ {*}[lmap {kind insts} $free_spares { llength $insts }]] spare gates and\
  [llength $spare_flops] spare flops in the base"

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Centre of the placed pins on some nets, other than those of skip
proc nets_centre { nets { skip "" } } {
  set xs {}
  set ys {}
  foreach net $nets {
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $inst == $skip || ![$inst isPlaced] } {
        continue
      }
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

proc distance { inst point } {
  lassign [inst_centre $inst] x y
  return [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
}

# Free spare nearest to a point, of the master given where one is left, else
# of its function
proc nearest_spare { master_name point } {
  set kind [family $master_name]
  if { ![dict exists $::free_spares $kind] || [llength [dict get $::free_spares $kind]] == 0 } {
    error "no free spare $kind left"
  }
  set pool {}
  foreach inst [dict get $::free_spares $kind] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend pool $inst
    }
  }
  if { [llength $pool] == 0 } {
    set pool [dict get $::free_spares $kind]
  }
  set best ""
  foreach inst $pool {
    set d [distance $inst $point]
    if { $best eq "" || $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# A spare's inputs leave its tie net, and it leaves the free list
proc claim_spare { inst } {
  set kind [family [[$inst getMaster] getName]]
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
  $inst setDoNotTouch 0
  set tie [dict get $::spare_ties [$inst getName]]
  $tie setDoNotTouch 0
  foreach iterm [signal_inputs $inst] {
    $iterm disconnect
  }
  touch $tie
  lappend ::new_insts $inst
}

# A used spare goes back on its tie net
proc release_spare { inst } {
  set tie [dict get $::spare_ties [$inst getName]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $tie
    }
  }
  touch $tie
  set ::new_insts [lsearch -all -inline -not -exact $::new_insts $inst]
  dict lappend ::free_spares [family [[$inst getMaster] getName]] $inst
}

# A used spare's connections move to another free spare, which takes its
# place in the patch
proc move_to_spare { inst other } {
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [dict get $::patch_names $inst]
  release_spare $inst
  claim_spare $other
  dict set ::patch_names $other $name
  foreach { pin net } $connections {
    [$other findITerm $pin] connect $net
    touch $net
  }
}

# The gate of the patch named name, as a spare of its master's function near
# a point; the patch's name is kept for the log
proc take_spare { name master_name point } {
  if { $point eq {} } {
    set point $::region_centre
  }
  set inst [nearest_spare $master_name $point]
  claim_spare $inst
  dict set ::patch_names $inst $name
  return $inst
}
set patch_names [dict create]

# A gate of the patch: add_cell NAME MASTER OUTPUT_PIN {PIN NET ...}; returns
# its output net
proc add_cell { name master_name output inputs } {
  set inst [take_spare $name $master_name [nets_centre [dict values $inputs]]]
  foreach { pin net } $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [new_net ${name}_out]
  [$inst findITerm $output] connect $net
  return $net
}

# The clock gate above a clock pin, through the tree's buffers and inverters
proc clock_gate_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver [driver_inst $net]
    if { $driver == "NULL" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    set inputs [signal_inputs $driver]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc reconnect { iterm net } {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Every load of one net moved to another
proc move_loads { from to } {
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      reconnect $iterm $to
    }
  }
}

# Cells of the patch
set cell_inv INVx1_ASAP7_75t_R
set cell_buf BUFx4f_ASAP7_75t_R
set cell_and2 AND2x2_ASAP7_75t_R
set cell_and3 AND3x1_ASAP7_75t_R
set cell_xor XOR2x1_ASAP7_75t_R
set cell_xnor XNOR2x1_ASAP7_75t_R
set cell_nor2 NOR2x1_ASAP7_75t_R
set cell_ao21 AO21x1_ASAP7_75t_R
set cell_ao21_strong AO21x2_ASAP7_75t_R
set cell_aoi21 AOI21x1_ASAP7_75t_R
set cell_oa21 OA21x2_ASAP7_75t_R
set cell_scan_flop SDFHx1_ASAP7_75t_R

# Compare region between the tag macros' keep-outs, where the spares for
# the patch stand
set micron [$block getDbUnitsPerMicron]
set margin $micron
set luma_tag [inst_named u_luma_tag.u_macro]
set chroma_tag [inst_named u_chroma_tag.u_macro]
set region_x0 [[$luma_tag getBBox] xMax]
set region_x1 [[$chroma_tag getBBox] xMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage getInstance] == $luma_tag } {
    set region_x0 [expr { max($region_x0, [$box xMax]) }]
  } elseif { [$blockage getInstance] == $chroma_tag } {
    set region_x1 [expr { min($region_x1, [$box xMin]) }]
  }
}
set region_x0 [expr { $region_x0 + $margin }]
set region_x1 [expr { $region_x1 - $margin }]
set region_y0 [expr { min([[$luma_tag getBBox] yMin], [[$chroma_tag getBBox] yMin]) }]
set region_y1 [expr { [[$block getCoreArea] yMax] - $margin }]
set region_centre [list [expr { ($region_x0 + $region_x1) / 2 }] [expr { ($region_y0 + $region_y1) / 2 }]]
puts [format "ECO region %.3f %.3f %.3f %.3f" {*}[lmap value \
  [list $region_x0 $region_y0 $region_x1 $region_y1] { expr { double($value) / $micron } }]]

# Routing of the touched nets only, from here on. Every cell, fill
# included, stays where the base has it.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Selects of the lookup in the tag stage and of the fill in the data stage.
# The scan flops have QN only, so the tag select comes inverted.
set tag_qsel_n [pin_net [register_matching tag_qsel*] QN]
set data_qsel [add_cell eco_data_qsel $cell_inv Y [list A [pin_net [register_matching data_qsel*] QN]]]

# The tag select reaches eight new gates in the compare region, far from its
# register. Loaded directly, their inputs saw 356 ps of slew at SS, over the
# 320 ps limit (sign-off of the first patch on bank route-10), so one buffer
# in the region drives them.
set tag_qsel_n [add_cell eco_tag_qsel_buf $cell_buf Y [list A $tag_qsel_n]]

foreach plane { luma chroma } {
  set tag_sram [inst_named u_${plane}_tag.u_macro]
  set way_bits [expr { [llength [lsearch -all [lmap iterm [$tag_sram getITerms] \
    { [$iterm getMTerm] getName }] rd_out*]] / 2 }]
  set tag_bits [expr { $way_bits - 2 }]

  # Tag word: each way holds {valid, spare, tag}
  set valid0 [pin_net $tag_sram "rd_out\[[expr { $way_bits - 1 }]\]"]
  set valid1 [pin_net $tag_sram "rd_out\[[expr { 2 * $way_bits - 1 }]\]"]
  set spare0 [pin_net $tag_sram "rd_out\[$tag_bits\]"]
  set spare1 [pin_net $tag_sram "rd_out\[[expr { $way_bits + $tag_bits }]\]"]

  set data_way [register_matching u_${plane}.data_way*]
  set data_hit [register_matching u_${plane}.data_hit*]
  set victim [register_matching u_${plane}.victim*]

  # Compare cone: gates from the valid bits to the hit and way nets
  set from_valid0 [forward_gates $valid0]
  set from_valid1 [forward_gates $valid1]
  set from_both [dict filter $from_valid0 script { name inst } { dict exists $from_valid1 $name }]
  lassign [split_inputs $data_hit $from_both] hit_gate hit_inputs
  lassign [split_inputs $data_way $from_valid1] way_gate way_inputs reset_inputs
  if { [llength $hit_inputs] != 1 || [llength $way_inputs] != 1 || [llength $reset_inputs] != 1 } {
    error "$plane: the data_hit and data_way registers are not fed as the patch expects"
  }
  set hit [[lindex $hit_inputs 0] getNet]
  set way [[lindex $way_inputs 0] getNet]
  set reset [[lindex $reset_inputs 0] getNet]

  set cone [dict merge [backward_gates $hit] [backward_gates $way]]
  set cone [dict filter $cone script { name inst } {
    expr { [dict exists $from_valid0 $name] || [dict exists $from_valid1 $name] }
  }]
  puts "ECO $plane: compare cone of [dict size $cone] gates from the valid bits, hit [$hit getName], way [$way getName]"

  # Gates of the cone that read the valid bits alone pass a raw valid bit on.
  # The edit gates their inputs, so a load outside the cone would see the
  # gated bit where the patch keeps the raw one (victim and merged word).
  set raw_valid [dict create]
  set grown 1
  while { $grown } {
    set grown 0
    dict for { name gate } $cone {
      if { [dict exists $raw_valid $name] } {
        continue
      }
      set raw 1
      foreach iterm [signal_inputs $gate] {
        set net [$iterm getNet]
        set source [driver_inst $net]
        if { $net != $valid0 && $net != $valid1 &&
             !($source != "NULL" && [dict exists $raw_valid [$source getName]]) } {
          set raw 0
        }
      }
      if { $raw } {
        dict set raw_valid $name $gate
        set grown 1
      }
    }
  }
  dict for { name gate } $raw_valid {
    foreach iterm [[output_net $gate] getITerms] {
      if { [$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]] } {
        error "$plane: $name in the compare cone passes a raw valid bit to [[$iterm getInst] getName] outside it"
      }
    }
  }

  # Select match of each way. It gates the valid bit ahead of the compare
  # cone, in parallel with the tag compare, so the long path through the
  # tag bits gets no gate in series.
  set match0 [add_cell eco_${plane}_match0 $cell_xor Y [list A $spare0 B $tag_qsel_n]]
  set match1 [add_cell eco_${plane}_match1 $cell_xor Y [list A $spare1 B $tag_qsel_n]]
  set differ0 [add_cell eco_${plane}_differ0 $cell_xnor Y [list A $spare0 B $tag_qsel_n]]
  set differ1 [add_cell eco_${plane}_differ1 $cell_xnor Y [list A $spare1 B $tag_qsel_n]]
  set hit_valid0 [add_cell eco_${plane}_hit_valid0 $cell_and2 Y [list A $valid0 B $match0]]
  set hit_valid1 [add_cell eco_${plane}_hit_valid1 $cell_and2 Y [list A $valid1 B $match1]]
  set stale_valid0 [add_cell eco_${plane}_stale_valid0 $cell_and2 Y [list A $valid0 B $differ0]]
  set stale_valid1 [add_cell eco_${plane}_stale_valid1 $cell_and2 Y [list A $valid1 B $differ1]]

  # Stale cone: a copy of the compare cone on the mismatching valid bits.
  # Its hit node is stale and its way node stale_way.
  set copies [dict create]
  set index 0
  dict for { name gate } $cone {
    set inst [take_spare eco_${plane}_stale_cone$index [[$gate getMaster] getName] [inst_centre $gate]]
    dict set copies $name $inst
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] } {
        [$inst findITerm [[$iterm getMTerm] getName]] connect [new_net eco_${plane}_stale_cone${index}_out]
      }
    }
    incr index
  }
  dict for { name gate } $cone {
    set copy [dict get $copies $name]
    foreach iterm [signal_inputs $gate] {
      set net [$iterm getNet]
      set source [driver_inst $net]
      if { $net == $valid0 } {
        set net $stale_valid0
      } elseif { $net == $valid1 } {
        set net $stale_valid1
      } elseif { $source != "NULL" && [dict exists $copies [$source getName]] } {
        set net [output_net [dict get $copies [$source getName]]]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      touch $net
    }
  }
  set stale [output_net [dict get $copies [[driver_inst $hit] getName]]]
  set stale_way [output_net [dict get $copies [[driver_inst $way] getName]]]

  # The compare cone itself takes the matching valid bits
  dict for { name gate } $cone {
    foreach iterm [signal_inputs $gate] {
      if { [$iterm getNet] == $valid0 } {
        reconnect $iterm $hit_valid0
      } elseif { [$iterm getNet] == $valid1 } {
        reconnect $iterm $hit_valid1
      }
    }
  }

  # Data stage: on a miss the way register keeps the stale way, and the new
  # register records that the compare saw a stale way
  set miss [add_cell eco_${plane}_miss $cell_inv Y [list A $hit]]
  set way_next [add_cell eco_${plane}_way_next $cell_ao21 Y [list A1 $stale_way A2 $miss B $way]]
  reconnect [lindex $way_inputs 0] $way_next
  set stale_next [add_cell eco_${plane}_stale_next $cell_and3 Y [list A $reset B $miss C $stale]]

  # The new register is a spare flop of the compare region under the same
  # clock gate as data_way, nearest to it. It keeps its place in its chain,
  # so its output is already the scan data of the next flop there.
  set gate [clock_gate_of [$data_way findITerm CLK]]
  if { $gate eq "" } {
    error "$plane: data_way has no clock gate above it"
  }
  set flop ""
  foreach candidate $spare_flops {
    if { [clock_gate_of [$candidate findITerm CLK]] == $gate &&
         ($flop eq "" || [distance $candidate [inst_centre $data_way]] < [distance $flop [inst_centre $data_way]]) } {
      set flop $candidate
    }
  }
  if { $flop eq "" } {
    error "$plane: no spare flop under the clock gate [$gate getName] of data_way"
  }
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $flop]
  set flop_tie [pin_net $flop D]
  $flop setDoNotTouch 0
  $flop_tie setDoNotTouch 0
  [$flop findITerm D] disconnect
  touch $flop_tie
  [$flop findITerm D] connect $stale_next
  touch $stale_next
  lappend new_insts $flop
  dict set patch_names $flop [string map {data_way data_stale} [$data_way getName]]
  set data_stale_n [pin_net $flop QN]
  touch $data_stale_n
  set data_way_n [pin_net $data_way QN]

  # Victim: the stale way when there is one
  lassign [split_inputs $victim $from_valid0] victim_gate victim_inputs
  if { [llength $victim_inputs] != 1 } {
    error "$plane: the victim register is not fed as the patch expects"
  }
  set victim_next [[lindex $victim_inputs 0] getNet]
  set stale_way_taken [add_cell eco_${plane}_stale_way_taken $cell_nor2 Y \
    [list A $data_stale_n B $data_way_n]]
  set victim_inputs [list A1 $data_stale_n A2 $victim_next B $stale_way_taken]
  set victim_next_new [add_cell eco_${plane}_victim_next $cell_ao21_strong Y $victim_inputs]
  set victim_next_new_n [add_cell eco_${plane}_victim_next_n $cell_aoi21 Y $victim_inputs]
  foreach iterm [$victim_next getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ni $new_insts } {
      reconnect $iterm $victim_next_new
    }
  }

  # The victim register may read victim_next through buffers or inverters
  # whose input nets have loads of their own. At eight lanes synthesis makes
  # the chroma plane's victim_next as an inverter on !victim_next, and the
  # merge and NRU gates hang on that inverted net. Each load along the chain
  # takes the new victim_next of its polarity, while the chain itself still
  # carries the old value into the two new gates.
  set victim_net $victim_next
  set polarity 1
  while { 1 } {
    set driver [driver_inst $victim_net]
    if { $driver == "NULL" || ![is_logic $driver] || [llength [signal_inputs $driver]] != 1 } {
      break
    }
    set polarity [expr { $polarity * [buffer_polarity $driver] }]
    set victim_input [lindex [signal_inputs $driver] 0]
    set victim_net [$victim_input getNet]
    set moved 0
    foreach iterm [$victim_net getITerms] {
      if { [$iterm isInputSignal] && $iterm != $victim_input && [$iterm getInst] ni $new_insts } {
        reconnect $iterm [expr { $polarity > 0 ? $victim_next_new : $victim_next_new_n }]
        incr moved
      }
    }
    puts "ECO $plane: victim_next also on [$victim_net getName] (polarity $polarity), $moved loads moved"
  }

  # Merged tag word. Synthesis took the valid bits of the base word from the
  # read word alone, since the old victim was always a valid way0; with the
  # stale way as victim both need the new victim_next.
  set write_valid1 [driver_inst [pin_net $tag_sram "wd_in\[[expr { 2 * $way_bits - 1 }]\]"]]
  set rewired 0
  foreach iterm [signal_inputs $write_valid1] {
    if { [$iterm getNet] == $valid0 } {
      reconnect $iterm $victim_next_new
      incr rewired
    }
  }
  if { $rewired != 1 } {
    error "$plane: the write data of valid bit 1 does not read valid bit 0 once"
  }

  set write_valid0 [$tag_sram findITerm "wd_in\[[expr { $way_bits - 1 }]\]"]
  set not_sweeping [$write_valid0 getNet]
  if { [dict exists $from_valid0 [[driver_inst $not_sweeping] getName]] } {
    error "$plane: the write data of valid bit 0 depends on the read word"
  }

  # Spare bits: data_qsel into the way that is written
  set write_spare0 [$tag_sram findITerm "wd_in\[$tag_bits\]"]
  set write_spare1 [$tag_sram findITerm "wd_in\[[expr { $way_bits + $tag_bits }]\]"]
  set selects {}
  foreach write [list $write_spare0 $write_spare1] spare [list $spare0 $spare1] {
    set gate [driver_inst [$write getNet]]
    set inputs [lmap iterm [signal_inputs $gate] { $iterm getNet }]
    if { [llength $inputs] != 2 || [lsearch -exact $inputs $spare] < 0 } {
      error "$plane: the write data of a spare bit is not the read bit under one select"
    }
    lappend selects [lindex [lsearch -all -inline -not -exact $inputs $spare] 0]
  }
  lassign $selects keep_way0 keep_way1

  set valid0_next [add_cell eco_${plane}_write_valid0 $cell_oa21 Y \
    [list A1 $valid0 A2 $victim_next_new_n B $not_sweeping]]
  reconnect $write_valid0 $valid0_next
  foreach write [list $write_spare0 $write_spare1] select [list $keep_way1 $keep_way0] \
    way_index { 0 1 } {
    set old [$write getNet]
    set next [add_cell eco_${plane}_write_spare$way_index $cell_ao21 Y \
      [list A1 $select A2 $data_qsel B $old]]
    reconnect $write $next
  }
}

# Choice of spares
# Each gate was given the free spare nearest to the pins known when it was
# taken. With the whole patch connected, a gate whose pins' centre lies
# nearer another free spare of its function moves there, three rounds at
# most. The flops stay under their clock gate.
set micron [$block getDbUnitsPerMicron]
for { set round 0 } { $round < 3 } { incr round } {
  set moved 0
  foreach inst $new_insts {
    if { [[$inst getMaster] isSequential] } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        lappend nets [$iterm getNet]
      }
    }
    set centre [nets_centre $nets $inst]
    if { $centre eq {} } {
      continue
    }
    set kind [family [[$inst getMaster] getName]]
    if { [llength [dict get $free_spares $kind]] == 0 } {
      continue
    }
    set other [nearest_spare [[$inst getMaster] getName] $centre]
    if { [distance $other $centre] + $micron >= [distance $inst $centre] } {
      continue
    }
    move_to_spare $inst $other
    incr moved
  }
  puts "ECO: round $round of the spare choice moved $moved gates"
  if { $moved == 0 } {
    break
  }
}

# Weak gates with far loads
# A gate of the patch of drive x1 or less whose output reaches a pin more
# than 15 um away takes a free spare of the same function and a stronger
# drive instead, where one stands no further from the centre of its pins
# than 5 um beyond its own. Failing that, it takes the spare of its own cell
# that brings its farthest load 5 um nearer or more, if there is one, and
# if a load is still over 15 um away and it has two or more, it drives a
# spare BUFx4f beside it, which drives the loads. The farthest reach goes
# first. On the eight-lane bank of spares-3 the chroma victim_next_n
# (AOI21x1, which has no stronger spare) drove three loads 20 to 30 um away
# at 141 ps of slew, and the tag's write data missed setup by 5.3 ps at SS
# until a buffer took them. On spares-4 the luma spare bit's AO21x1 drove
# the tag's write pin 20 um away in 68 ps, buffered or not, and that path
# missed by 5.6 ps.
set far [expr { 15 * $micron }]
set near [expr { 5 * $micron }]
set weak {}
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isSequential] || ![regexp {x(1|p[0-9]+)_ASAP7} $master] } {
    continue
  }
  set net [output_net $inst]
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      set farthest [expr { max($farthest, [distance [$iterm getInst] [inst_centre $inst]]) }]
    }
  }
  if { $farthest > $far } {
    lappend weak [list $inst $farthest [llength $loads]]
  }
}
foreach entry [lsort -integer -decreasing -index 1 $weak] {
  lassign $entry inst farthest load_count
  set master [[$inst getMaster] getName]
  set name [dict get $patch_names $inst]
  set kind [family $master]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [$iterm getNet]
    }
  }
  set centre [nets_centre $nets $inst]
  set stronger ""
  foreach other [dict get $free_spares $kind] {
    if { [regexp {x(1|p[0-9]+)_ASAP7} [[$other getMaster] getName]] } {
      continue
    }
    if { [distance $other $centre] <= [distance $inst $centre] + $near &&
         ($stronger eq "" || [distance $other $centre] < [distance $stronger $centre]) } {
      set stronger $other
    }
  }
  if { $stronger ne "" } {
    move_to_spare $inst $stronger
    puts [format "ECO: %s (%s) drives a pin %.1f um away, moved to %s (%s)" $name $master \
      [expr { double($farthest) / $micron }] [$stronger getName] [[$stronger getMaster] getName]]
    continue
  }
  # Then the free spare of its own cell that brings its farthest load nearest,
  # if by 5 um or more: its late input comes from the logic beside those
  # loads, and its early ones can take the longer wires
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [inst_centre [$iterm getInst]]
    }
  }
  set nearer ""
  foreach other [dict get $free_spares $kind] {
    if { [[$other getMaster] getName] ne $master } {
      continue
    }
    set reach 0
    foreach load $loads {
      set reach [expr { max($reach, [distance $other $load]) }]
    }
    if { $reach + $near <= $farthest && ($nearer eq "" || $reach < $nearer_reach) } {
      set nearer $other
      set nearer_reach $reach
    }
  }
  if { $nearer ne "" } {
    move_to_spare $inst $nearer
    puts [format "ECO: %s (%s) drives a pin %.1f um away, moved to %s with its loads within %.1f um" $name $master \
      [expr { double($farthest) / $micron }] [$nearer getName] [expr { double($nearer_reach) / $micron }]]
    set inst $nearer
    set farthest $nearer_reach
    if { $farthest <= $far } {
      continue
    }
  }
  if { $load_count < 2 } {
    puts [format "ECO: %s (%s) drives one pin %.1f um away, and no stronger spare of its function is free near it" \
      $name $master [expr { double($farthest) / $micron }]]
    continue
  }
  set net [output_net $inst]
  set buffer [nearest_spare BUFx4f_ASAP7_75t_R [inst_centre $inst]]
  if { [distance $buffer [inst_centre $inst]] > $near } {
    puts [format "ECO: %s drives a pin %.1f um away, and no free BUFx4f is within 5 um" $name \
      [expr { double($farthest) / $micron }]]
    continue
  }
  claim_spare $buffer
  dict set patch_names $buffer ${name}_buffer
  set buffered [new_net ${name}_buffered]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      reconnect $iterm $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts [format "ECO: %s (%s) drives a pin %.1f um away, buffered by %s" $name $master \
    [expr { double($farthest) / $micron }] [$buffer getName]]
}

# Unused spares and every tie net stay dont_touch
dict for { kind insts } $free_spares {
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
}
foreach tie [lsort -unique [dict values $spare_ties]] {
  $tie setDoNotTouch 1
}

set used [dict create]
foreach inst $new_insts {
  dict incr used [[$inst getMaster] getName]
  lassign [inst_centre $inst] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [$iterm getNet]
    }
  }
  set centre [nets_centre $nets $inst]
  puts [format "ECO spare %-40s %-22s %-28s at %.3f %.3f, %.2f um from its pins' centre" \
    [dict get $patch_names $inst] [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $micron }] [expr { double($y) / $micron }] \
    [expr { $centre eq {} ? 0.0 : [distance $inst $centre] / double($micron) }]]
}
dict for { master count } $used {
  puts [format "ECO used %-22s %d" $master $count]
}
puts "ECO: [llength $new_insts] spares used, 0 cells added, [llength $touched_nets] nets touched"

# Routing of the touched nets
set all_touched $touched_nets
proc route_touched { } {
  foreach net $::touched_nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
route_touched

# Parasitics of the flow's own extraction, at both corners
define_process_corner -ext_model_index 0 X
proc read_flow_parasitics { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  write_spef $spef
  foreach corner { slow fast } {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
read_flow_parasitics

# Timing through the patch
# The compare paths start at the tag SRAMs, but the patch also lies on paths
# from the data stage's registers: on the eight-lane bank of spares-5 the
# lookup address ran through the chroma victim_next_n, the merged tag word's
# buffer (23 loads in two groups 10 um apart) and an AO32x1 into the tag's
# write data, and flat timing missed it by 3.6 ps (bank alone +15.7 ps in
# sign-off). The patch also slows the base's own paths through each net
# that it loads: on the eight-lane bank laid out with the scan enable's hold
# pass, two stale-compare gates hung on an INVxp33 of the lookup address,
# whose path to miss_hold then took 230 ps in that inverter and missed flat
# timing by 20.9 ps. Once routed, the worst setup path through a cell of the
# patch or the driver of a net that it touched is timed on the flow's
# extraction, which is the flat check's. While it keeps less than
# split_margin, a buffer or inverter on it whose loads stand in two groups
# at least 5 um apart gives the group farther from it to the free spare of
# its kind (BUFx4f, INVx1) nearest that group, driven from the cell's own
# input, if that spare stands 5 um nearer the group than the cell: the
# cell's load and wire shrink, and no cell moves. The changed nets are
# routed again; a split that does not raise the path's slack is undone. The
# margin allows for the top's clock, which flat timing adds.
set split_margin 10.0
set split_rounds 3

proc patch_worst_path { } {
  set through {}
  foreach inst $::new_insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  # The drivers of the nets that the patch loaded or rerouted, whose own
  # paths its wire and pins slow down
  foreach net $::all_touched {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]] } {
        lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set paths [find_timing_paths -path_delay max -scene slow -through $through \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "no timed path through the patch"
  }
  return [lindex $paths 0]
}

proc path_line { path } {
  return [format "%.1f ps at slow, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Two groups of a net's loads, split at the widest gap along x or y
proc load_groups { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  set best_gap 0
  set groups {}
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $loads]
    for { set i 1 } { $i < [llength $sorted] } { incr i } {
      set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
      if { $gap > $best_gap } {
        set best_gap $gap
        set groups [list [lrange $sorted 0 [expr { $i - 1 }]] [lrange $sorted $i end]]
      }
    }
  }
  return [list $best_gap $groups]
}

proc group_centre { group } {
  set x 0.0
  set y 0.0
  foreach load $group {
    set x [expr { $x + [lindex $load 1] }]
    set y [expr { $y + [lindex $load 2] }]
  }
  return [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
}

# The split of one buffer on the path, or "" where none qualifies
proc split_far_loads { path round } {
  set block [ord::get_db_block]
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set inst [$block findInst [file dirname $pin]]
    if { $inst == "NULL" || ![is_logic $inst] || [file tail $pin] ne "Y" || [$inst isDoNotTouch] } {
      continue
    }
    # A buffer's far loads go to a spare buffer, an inverter's to a spare
    # inverter, each driven from the cell's own input
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      set spare_master $::cell_buf
    } elseif { [string match INV* $master] } {
      set spare_master $::cell_inv
    } else {
      continue
    }
    set net [output_net $inst]
    if { [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] } {
      continue
    }
    lassign [load_groups $net] gap groups
    if { $gap < $::near } {
      continue
    }
    lassign $groups first second
    set far $first
    if { [distance $inst [group_centre $second]] > [distance $inst [group_centre $first]] } {
      set far $second
    }
    set centre [group_centre $far]
    if { [llength [dict get $::free_spares [family $spare_master]]] == 0 } {
      continue
    }
    set spare [nearest_spare $spare_master $centre]
    if { [distance $spare $centre] + $::near > [distance $inst $centre] } {
      continue
    }
    claim_spare $spare
    set name [$inst getName]_split$round
    dict set ::patch_names $spare $name
    set split_net [new_net ${name}_out]
    foreach load $far {
      reconnect [lindex $load 0] $split_net
    }
    set input_net [[lindex [signal_inputs $inst] 0] getNet]
    [$spare findITerm A] connect $input_net
    touch $input_net
    [$spare findITerm Y] connect $split_net
    return [list $spare $inst $net $split_net $far $gap]
  }
  return ""
}

proc undo_split { split } {
  lassign $split spare inst net split_net far
  foreach load $far {
    reconnect [lindex $load 0] $net
  }
  release_spare $spare
  dict unset ::patch_names $spare
}

set path [patch_worst_path]
set slack [get_property $path slack]
puts "ECO: worst path through the patch [path_line $path]"
for { set round 1 } { $round <= $split_rounds && $slack < $split_margin } { incr round } {
  global_route -start_incremental
  set touched_nets {}
  set split [split_far_loads $path $round]
  if { $split eq "" } {
    puts "ECO: no buffer or inverter on that path has loads to split and a free spare of its kind near them"
    global_route -end_incremental
    break
  }
  lassign $split spare inst net split_net far gap
  set all_touched [lsort -unique [concat $all_touched $touched_nets]]
  route_touched
  read_flow_parasitics
  set next [patch_worst_path]
  set next_slack [get_property $next slack]
  if { $next_slack <= $slack } {
    puts [format "ECO: %d loads of %s to %s left the worst path through the patch at %s; undone" \
      [llength $far] [$inst getName] [$spare getName] [path_line $next]]
    global_route -start_incremental
    set touched_nets {}
    undo_split $split
    route_touched
    read_flow_parasitics
    break
  }
  puts [format "ECO: %d loads of %s, %.1f um from its other loads, to %s (%s); worst path through the patch %s" \
    [llength $far] [$inst getName] [expr { $gap / double($micron) }] [$spare getName] \
    [[$spare getMaster] getName] [path_line $next]]
  set path $next
  set slack $next_slack
}
puts "ECO: [llength $new_insts] spares used, 0 cells added, [llength $all_touched] nets touched in all"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc

# Compare paths after the patch, on the flow's own extraction
set after_slow [report_compare_paths slow "after the patch, flow extraction"]
set after_fast [report_compare_paths fast "after the patch, flow extraction"]
puts $after_slow
puts $after_fast
set report [open $::env(REPORTS_DIR)/eco_compare_paths.rpt w]
puts $report [join [list $before_slow $before_fast $after_slow $after_fast] "\n"]
close $report
