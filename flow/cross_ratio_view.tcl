# Register pairs on a path between clk_core, clk_half and clk_quarter, and
# their clock arrivals at one corner (VIEW_CORNER), found as in
# scripts/clock_report.tcl. flow/cross_ratio_report.tcl puts the corners
# together for the hand-off.

# One corner a session. With two loaded, a divided clock takes the slow
# corner's latency up to its dividing gate at the fast corner too.
set corners [list $::env(VIEW_CORNER)]
set tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] view_parasitics.tcl]
set name [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "6_final"}]
read_db $build/$name.odb
set parasitics [read_view_parasitics]

# functional constraints as sign-off reads them, scan_en low
set ::clock_tree_built 1
set ::env(SCAN_ENABLE) 0
read_sdc constraints/vqm_func.sdc

set core_period [expr {1e12 * [[sta::find_clock clk_core] period]}]

# sink arrivals
# A pin belongs to the most derived clock that reaches it, and clock gates
# are no sinks. The arrival is the late one of the rising edge, from the
# clock port.
proc rise_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# arrivals are read from the graph, so the timing is brought up to date first
report_worst_slack -max -digits 1
set arrival [dict create]
set clock_of [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} {
    continue
  }
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set clock [lindex [lmap candidate {clk_ring clk_quarter clk_half clk_core} {
    if {$candidate in $names} {set candidate} else continue
  }] 0]
  if {$clock eq "clk_ring"} {
    continue
  }
  set time [expr {$clock eq "" ? "" : [rise_arrival $pin $clock]}]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set arrival $pin $time
  dict set clock_of $pin $clock
}
if {[llength $unclocked]} {
  error "[llength $unclocked] clock pins without an arrival at $tag: [lrange $unclocked 0 4]"
}
set clock_pin_of [dict create]
dict for {pin clock} $clock_of {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

# divider phase of each crossing
# The launch and capture edges of a path's setup check give the relation
# that the timing assumes between two clocks. The edge at time k core
# periods starts the core cycle whose div_phase is k mod 4.
proc phases {path_end launch capture} {
  tee -quiet -variable report [list sta::report_path_end $path_end]
  set times [regexp -all -inline -line {^\s*([\d.]+)\s+[\d.]+\s+clock \S+ \(rise edge\)} $report]
  if {[llength $times] != 4} {
    error "no setup relation found from $launch to $capture in:\n$report"
  }
  set first [expr {round([lindex $times 1] / $::core_period)}]
  set last [expr {round([lindex $times 3] / $::core_period)}]
  set cycles {}
  for {set cycle $first} {$cycle < $last} {incr cycle} {
    lappend cycles [expr {$cycle % 4}]
  }
  # where clk_quarter takes no part the relation repeats every two cycles
  if {"clk_quarter" ni [list $launch $capture] && [llength $cycles] == 1} {
    return [expr {[lindex $cycles 0] % 2 ? "odd" : "even"}]
  }
  return [join $cycles ,]
}

# cross-ratio pairs
set ratio_clocks {clk_core clk_half clk_quarter}
set pairs [dict create]
set phase_of [dict create]
set counts {}
foreach launch $ratio_clocks {
  foreach capture $ratio_clocks {
    if {$launch eq $capture} {
      continue
    }
    set found 0
    foreach path_end [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 10000000 -endpoint_path_count 1] {
      # The clock pin of a port's path end is its budget's -reference_pin,
      # which sign-off's helper picks again in each session, so a port
      # makes no pair.
      if {[[get_property $path_end endpoint] is_top_level_port]} {
        continue
      }
      set capture_pin [get_property $path_end endpoint_clock_pin]
      if {![dict exists $clock_of $capture_pin] || [dict get $clock_of $capture_pin] ne $capture} {
        continue
      }
      if {![dict exists $phase_of $launch,$capture]} {
        dict set phase_of $launch,$capture [phases $path_end $launch $capture]
      }
      foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
        set launch_pin $start
        if {![dict exists $clock_of $start]} {
          set instance [get_full_name [$start instance]]
          if {![dict exists $clock_pin_of $instance]} {
            continue
          }
          set launch_pin [dict get $clock_pin_of $instance]
        }
        if {[dict get $clock_of $launch_pin] ne $launch} {
          continue
        }
        if {![dict exists $pairs [list $launch_pin $capture_pin]]} {
          dict set pairs [list $launch_pin $capture_pin] 1
          incr found
        }
      }
    }
    puts "pairs from $launch to $capture: $found"
    lappend counts "$launch to $capture $found"
  }
}

# pairs of this corner
set rows 0
set out [open $build/6_view_skew_$tag.pairs w]
puts $out [list database $name $parasitics]
foreach key [dict keys $pairs] {
  lassign $key launch_pin capture_pin
  set launch [dict get $clock_of $launch_pin]
  set capture [dict get $clock_of $capture_pin]
  puts $out [list pair [get_full_name $launch_pin] $launch [get_full_name $capture_pin] $capture \
    [dict get $phase_of $launch,$capture] [dict get $arrival $launch_pin] [dict get $arrival $capture_pin]]
  incr rows
}
puts $out [list counts {*}$counts]
close $out
puts "$rows pairs at $tag in $build/6_view_skew_$tag.pairs"
