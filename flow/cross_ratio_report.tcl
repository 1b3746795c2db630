# The hand-off's cross-ratio report, from the pairs and arrivals that
# flow/cross_ratio_view.tcl wrote in a session for each corner.
set build $::env(BUILD)
set views $::env(VIEWS)
set limit 80.0

# pairs of each corner
foreach tag {SS FF} {
  set text [open $build/6_view_skew_$tag.pairs]
  while {[gets $text line] >= 0} {
    switch -- [lindex $line 0] {
      database {
        lassign $line - name parasitics
        dict set source $tag [lrange $line 1 end]
      }
      pair {
        lassign $line - launch_pin launch capture_pin capture phase launch_time capture_time
        dict set found $tag [list $launch_pin $capture_pin] [list $launch $capture $phase]
        dict set arrival $tag $launch_pin $launch_time
        dict set arrival $tag $capture_pin $capture_time
      }
      counts {
        dict set counts $tag [lrange $line 1 end]
      }
    }
  }
  close $text
}

if {[dict get $source SS] ne [dict get $source FF]} {
  error "the corners were timed on different databases: [dict values $source]"
}

# Both sessions find the pairs from the same netlist and constraints, so
# a pair that one corner lacks means that the sessions differ.
foreach key [dict keys [dict get $found SS]] {
  if {![dict exists $found FF $key] || [dict get $found FF $key] ne [dict get $found SS $key]} {
    error "pair $key at SS is not the same at FF"
  }
}
if {[dict size [dict get $found SS]] != [dict size [dict get $found FF]]} {
  error "[dict size [dict get $found SS]] pairs at SS and [dict size [dict get $found FF]] at FF"
}

# rows and families, worst first
proc family {name} {
  set folded [regsub -all {\[\d+\]} $name {[*]}]
  return [regsub -all {_\d+_} $folded _N_]
}
set rows {}
set families [dict create]
set over {SS 0 FF 0 either 0}
dict for {key clocks} [dict get $found SS] {
  lassign $key launch_pin capture_pin
  lassign $clocks launch capture phase
  set row [list $launch_pin $launch $capture_pin $capture $phase]
  set worst 0
  foreach tag {SS FF} {
    set launch_time [dict get $arrival $tag $launch_pin]
    set capture_time [dict get $arrival $tag $capture_pin]
    set difference [expr {$launch_time - $capture_time}]
    lappend row $launch_time $capture_time $difference
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $limit} {
      dict incr over $tag
    }
  }
  if {$worst > $limit} {
    dict incr over either
  }
  lappend row $worst
  lappend rows $row

  set group [list $launch $capture $phase [family $launch_pin] [family $capture_pin]]
  lassign [expr {[dict exists $families $group] ? [dict get $families $group] : {0 0 0 0}}] count count_over slow fast
  dict set families $group [list [incr count] [expr {$count_over + ($worst > $limit)}] \
    [expr {max($slow, abs([lindex $row 7]))}] [expr {max($fast, abs([lindex $row 10]))}]]
}
set rows [lsort -real -decreasing -index 11 $rows]
set ranked [lsort -real -decreasing -command {apply {{a b} {
  expr {max([lindex $a 1 2], [lindex $a 1 3]) < max([lindex $b 1 2], [lindex $b 1 3]) ? -1 : 1}
}}} [lmap {group figures} $families {list $group $figures}]]

set out [open $views/vqm_cross_ratio_skew.txt w]
puts $out "Cross-ratio clock arrival at the register pairs of vqm"
puts $out ""
puts $out "Database $name with $parasitics, func constraints with scan_en low."
puts $out "Arrivals are those of the rising edge from the clk_core port, late, in ps, at SS and at FF, each corner timed alone."
puts $out "The difference is the launch arrival less the capture arrival, and the limit of [format %.0f $limit] ps holds in both directions."
puts $out "Phase is the div_phase of the clk_core cycles between the launch edge and the capture edge of the"
puts $out "path's setup check: a clk_half edge starts an even phase and a clk_quarter edge phase 0."
puts $out ""
puts $out "[llength $rows] register and macro pairs ([join [dict get $counts SS] {, }])."
puts $out "Over [format %.0f $limit] ps: [dict get $over SS] at SS, [dict get $over FF] at FF, [dict get $over either] at either corner."
puts $out ""
puts $out "Families, worst first"
puts $out [format "%-11s %-11s %-5s %7s %6s %8s %8s  %s" launch capture phase pairs over "SS" "FF" "launch family to capture family"]
foreach entry $ranked {
  lassign $entry group figures
  lassign $group launch capture phase launch_family capture_family
  lassign $figures count count_over slow fast
  puts $out [format "%-11s %-11s %-5s %7d %6d %8.1f %8.1f  %s to %s" $launch $capture $phase $count $count_over $slow $fast \
    $launch_family $capture_family]
}
puts $out ""
puts $out "Pairs, worst first"
puts $out [format "%-60s %-11s %-60s %-11s %-5s %8s %8s %8s %8s %8s %8s" "launch clock pin" clock "capture clock pin" clock phase \
  "SS lau" "SS cap" "SS diff" "FF lau" "FF cap" "FF diff"]
foreach row $rows {
  puts $out [format "%-60s %-11s %-60s %-11s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}[lrange $row 0 10]]
}
close $out
puts "[llength $rows] pairs, [dict get $over either] over [format %.0f $limit] ps at either corner, in $views/vqm_cross_ratio_skew.txt"
