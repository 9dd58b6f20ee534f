source [file join [file dirname [info script]] load.tcl]

set rows {}
foreach clock [all_clocks] {
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -to $clock -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      lappend rows [list wns [get_name $clock] $check [format %.2f [expr {[$end slack] * 1e12}]] \
        [get_full_name [$end pin]]]
    } else {
      lappend rows [list wns [get_name $clock] $check none -]
    }
  }
}
foreach side {max min} check {setup hold} {
  lappend rows [list tns all $check [format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]] -]
}

set out [open [need CHECK_OUT].new w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force [need CHECK_OUT].new [need CHECK_OUT]
puts "[llength $rows] rows in [need CHECK_OUT]"
