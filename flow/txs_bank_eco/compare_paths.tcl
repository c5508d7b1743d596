# Setup slack of the paths from the tag SRAM outputs, by group of ends

proc compare_path_groups { } {
  return [list \
    "data SRAM way bit" {u_luma_data.u_macro/addr_in[0] u_chroma_data.u_macro/addr_in[0]} \
    "data SRAM other address bits" {u_luma_data.u_macro/addr_in* u_chroma_data.u_macro/addr_in*} \
    "way, hit and stale registers" {u_*.data_way*/D u_*.data_hit*/D u_*.data_stale*/D} \
    "miss logic" {miss_luma*/D miss_chroma*/D miss_hold*/D alloc_count*/D} \
    "tag SRAM write data" {u_luma_tag.u_macro/wd_in* u_chroma_tag.u_macro/wd_in*} \
    "victim and not-recently-used bits" {u_*.victim*/D u_*.nru*/D}]
}

# One line a group: worst slack in ps and its end, at one corner
proc report_compare_paths { corner title } {
  set tags [get_pins {u_luma_tag.u_macro/rd_out* u_chroma_tag.u_macro/rd_out*}]
  set lines [list "Tag compare paths at $corner, $title"]
  foreach { group patterns } [compare_path_groups] {
    set ends [get_pins -quiet $patterns]
    if { $group eq "data SRAM other address bits" } {
      set ends [lmap pin $ends {
        expr { [string match {*addr_in\[0\]} [get_full_name $pin]] ? [continue] : $pin }
      }]
    }
    set paths [find_timing_paths -path_delay max -scene $corner -from $tags -to $ends \
      -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      lappend lines [format "  %-36s %10s  %s" $group "-" "no path from the tag SRAMs"]
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "  %-36s %7.1f ps  %s" $group [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  return [join $lines "\n"]
}
