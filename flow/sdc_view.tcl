# Hand-off constraints of one mode (VIEW_MODE func, shift or capture). The
# mode's SDC is read as sign-off reads it at SS, written out by write_sdc
# with every object resolved, and put together again with the reasons
# from the constraints file. The drivers and loads stay out: they stand
# for the block's own test environment, and the chip's cells replace them.
set corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] view_parasitics.tcl]
set name [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "6_final"}]
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set source [dict get {func constraints/vqm_func.sdc shift constraints/vqm_shift.sdc capture constraints/vqm_shift.sdc} $mode]
file mkdir $views
read_db $build/$name.odb
set parasitics [read_view_parasitics]

# mode settings as sign-off has them
set ::clock_tree_built 1
set ::env(SCAN_ENABLE) [dict get {func 0 shift 1 capture free} $mode]
read_sdc $source
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set written $views/vqm_$mode.written.sdc
write_sdc -no_timestamp $written

# commands of the written file, continuation lines joined
set commands {}
set text [open $written]
set command ""
while {[gets $text line] >= 0} {
  append command [string trimright $line \\]
  if {[string index $line end] ne "\\"} {
    if {![string match #* $command] && [string trim $command] ne ""} {
      lappend commands $command
    }
    set command ""
  }
}
close $text
file delete $written

# comments and exceptions of the constraints file
set comment_of [dict create]
set exceptions {}
set text [open $source]
set comment {}
set command ""
while {[gets $text line] >= 0} {
  if {$command eq "" && [string match #* [string trim $line]]} {
    lappend comment [string trim $line]
    continue
  }
  if {$command eq "" && [string trim $line] eq ""} {
    set comment {}
    continue
  }
  append command $line \n
  if {[string index $line end] eq "\\"} {
    continue
  }
  set words [regexp -inline -all {\S+} $command]
  set verb [lindex $words 0]
  if {$verb eq "create_generated_clock"} {
    dict set comment_of [lindex $words [expr {[lsearch $words -name] + 1}]] $comment
  } elseif {$verb in {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}} {
    lappend exceptions [join [concat $comment [list [string trimright $command]]] \n]
  }
  set comment {}
  set command ""
}
close $text

# commands in the written order, each once
proc pick {args} {
  set lines [dict create]
  foreach line [lsearch -all -inline -regexp $::commands [join $args |]] {
    dict set lines $line 1
  }
  return [dict keys $lines]
}

# port delays that differ only in their ports become one command, with a
# whole bus as name[*]
set width [dict create]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[regexp {^(.*)\[\d+\]$} $port_name -> bus]} {
    dict incr width $bus
  }
}
proc grouped {lines} {
  set groups [dict create]
  foreach line $lines {
    regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head port
    dict lappend groups $head $port
  }
  set result {}
  dict for {head ports} $groups {
    set bits [dict create]
    set names {}
    foreach port $ports {
      if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
        dict incr bits $bus
      } else {
        lappend names $port
      }
    }
    dict for {bus count} $bits {
      if {$count == [dict get $::width $bus]} {
        lappend names "$bus\[*\]"
      } else {
        lappend names {*}[lsearch -all -inline -glob $ports "$bus\\\[*"]
      }
    }
    lappend result "$head \[get_ports {[lsort $names]}\]"
  }
  return $result
}

set out [open $views/vqm_$mode.sdc w]
puts $out "# vqm, $mode mode, hand-off constraints"
puts $out "# written by flow/sdc_view.tcl from $name ($parasitics) and $source"
puts $out "# times in ps and capacitances in fF, as in the kit's Liberty"
puts $out ""
puts $out "current_design vqm"

puts $out "\n# clocks"
foreach line [pick {^create_clock } {^create_generated_clock } {^set_clock_uncertainty } {^set_propagated_clock }] {
  if {[regexp -- {^create_generated_clock .*-name (\S+)} $line -> clock] && [dict exists $comment_of $clock]} {
    puts $out ""
    puts $out [join [dict get $comment_of $clock] \n]
  }
  puts $out $line
}

puts $out "\n# case analysis"
puts $out [dict get {
  func "# test_mode low runs both dividers and gives the ring registers clk_ring.\n# scan_en low gives every register its functional input."
  shift "# test_mode high opens both dividing gates and gives the ring registers\n# clk_core. scan_en high selects every scan input and opens every\n# functional clock gate."
  capture "# test_mode high as in shift. scan_en has no case analysis, so its own\n# paths to the scan flops and clock gates are timed as an input."
} $mode]
foreach line [pick {^set_case_analysis }] {
  puts $out $line
}

puts $out "\n# port budgets"
puts $out "# Each budget counts from the clock at the register named by"
puts $out "# -reference_pin, the one nearest the mean arrival of its domain on"
puts $out "# this database, so the reference moves with each layout."
foreach line [grouped [pick {^set_input_delay } {^set_output_delay }]] {
  puts $out $line
}

puts $out "\n# exceptions"
foreach exception $exceptions {
  puts $out "\n$exception"
}
if {![llength $exceptions]} {
  puts $out "# none in this mode"
}

puts $out "\n# on-chip variation"
puts $out "# The block is signed off with these derates. The macros have a typical"
puts $out "# view only, so their cells carry 10% where other cells carry 5%."
foreach line [pick {^set_timing_derate }] {
  puts $out $line
}
close $out

set dropped [llength [pick {^set_driving_cell } {^set_load }]]
puts "wrote $views/vqm_$mode.sdc: [llength $exceptions] exceptions, $dropped driver and load commands left out"
