# Plain SDC of one mode from the project's constraints (HANDOFF_STEP=write),
# or that SDC read back into a fresh session (HANDOFF_STEP=read)

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

if { $::env(HANDOFF_STEP) eq "write" } {
  set ::clock_tree_built 1
  foreach sdc $::env(HANDOFF_PROJECT_SDC) {
    read_sdc $sdc
  }
  write_sdc -digits 4 $::env(HANDOFF_SDC)
} else {
  puts "handoff_sdc: reading back"
  read_sdc $::env(HANDOFF_SDC)
  puts "handoff_sdc: read"
}

# Both sessions must time the layout alike. The figures are picked out of
# the reports, since the first report also carries the timer's warnings.
set summary [open $::env(HANDOFF_SLACK) w]
foreach side {max min} {
  with_output_to_variable worst { report_worst_slack -$side -digits 3 }
  with_output_to_variable total { report_tns -$side -digits 3 }
  foreach line [split "$worst\n$total" "\n"] {
    if { [regexp {^(worst slack|tns) } $line] } {
      puts $summary $line
    }
  }
}
close $summary
