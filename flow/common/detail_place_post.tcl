source $::env(FLOW_COMMON)/density_regions.tcl
restore_density_regions
source $::env(FLOW_COMMON)/sram_clock.tcl
lead_sram_clocks

# Worst setup paths at the slow corner, over all and between registers: slack,
# the number of cells between start and end, start and end
proc summarize_paths { title args } {
  set file $::env(REPORTS_DIR)/worst_paths.full
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach position [regexp -all -inline -indices {Startpoint:} $text] {
    set rest [string range $text [lindex $position 0] end]
    set block [string range $rest 0 [expr { [string first "slack (" $rest] + 8 }]]
    regexp {Startpoint: (\S+)} $block -> start
    regexp {Endpoint: (\S+)} $block -> finish
    regexp {(-?[\d.]+)\s+slack \(} $block -> slack
    set arrival [string range $block 0 [string first "data arrival time" $block]]
    set pins [llength [regexp -all -inline {\n\s+[-\d.]+\s+[-\d.]+ [v^] \S+/\S+ \(} $arrival]]
    set registers [expr { ([string first "(in)" $block] < 0 ? 2 : 0) +
                          ([string first "(out)" $block] < 0 ? 1 : 0) }]
    lappend lines [list $slack [expr { max($pins - $registers, 0) }] $start $finish]
  }
  set result "$title\n[format "%9s %5s  %-48s %s" slack depth startpoint endpoint]\n"
  foreach line [lrange [lsort -real -index 0 $lines] 0 9] {
    append result [format "%9.1f %5d  %-48s %s" {*}$line] "\n"
  }
  return $result
}

set summary [open $::env(REPORTS_DIR)/worst_paths.rpt w]
puts $summary [summarize_paths "All paths"]
puts $summary [summarize_paths "Register to register" -from [all_registers] -to [all_registers]]
close $summary
