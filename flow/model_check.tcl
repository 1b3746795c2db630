# Port slacks of the block against those of its Liberty model, at one
# corner (VIEW_CORNER). MODEL_SIDE=block times the netlist with its
# parasitics, MODEL_SIDE=model a wrapper around the model, and
# MODEL_SIDE=compare holds the two tables to MODEL_TOLERANCE (ps).
# Runs in sta.
set views $::env(VIEWS)
set tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
set side $::env(MODEL_SIDE)
file mkdir $views/checks
set table $views/checks/model_${side}_$tag.txt

if {$side eq "compare"} {
  set tolerance $::env(MODEL_TOLERANCE)
  foreach which {block model} {
    set text [open $views/checks/model_${which}_$tag.txt]
    while {[gets $text line] >= 0} {
      lassign $line port direction setup hold
      dict set slack $which $port [list $direction $setup $hold]
    }
    close $text
  }
  set rows [dict create]
  set missing {}
  dict for {port figures} [dict get $slack block] {
    lassign $figures direction
    if {![dict exists $slack model $port]} {
      lappend missing $port
      continue
    }
    foreach kind {setup hold} index {1 2} {
      set block [lindex $figures $index]
      set model [lindex [dict get $slack model $port] $index]
      if {$block eq "-" && $model eq "-"} {
        continue
      }
      if {$block eq "-" || $model eq "-"} {
        lappend missing "$port $kind"
        continue
      }
      dict lappend rows "$direction $kind" [list $port $block $model [expr {abs($model - $block)}]]
    }
  }

  # Each group is judged alone, so that a miss in one shows the others.
  set failed 0
  dict for {group entries} $rows {
    set entries [lsort -real -decreasing -index 3 $entries]
    set over [llength [lsearch -all -inline -regexp [lmap entry $entries {expr {[lindex $entry 3] > $tolerance}}] 1]]
    set verdict [expr {$over ? "FAIL" : "PASS"}]
    puts [format "%s model_%s %s: %d ports, %d differ by more than %s ps, largest %.1f ps" $verdict $tag $group \
      [llength $entries] $over $tolerance [lindex $entries 0 3]]
    foreach entry [lrange $entries 0 [expr {$over ? 4 : 0}]] {
      puts [format "  %-22s block %9.1f model %9.1f" {*}[lrange $entry 0 2]]
    }
    incr failed [expr {$over > 0}]
  }
  foreach entry $missing {
    puts "FAIL model_$tag: $entry timed on one side only"
  }
  exit [expr {$failed || [llength $missing] || ![dict size $rows]}]
}

suppress_msg 1212
if {$side eq "block"} {
  # setup.tcl is written for openroad, whose suppress_message takes the tool's name
  proc suppress_message {tool id} {
    suppress_msg $id
  }
  set corners [list $::env(VIEW_CORNER)]
  source [file join [file dirname [info script]] setup.tcl]
  read_verilog $views/vqm.v
  link_design vqm
  set spef $views/vqm_$tag.spef
  if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
    set spef $views/vqm_placement_$tag.spef
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  report_parasitic_annotation
} else {
  # wrapper with the block's ports around one instance of the model
  # late model for setup, early for hold, as the chip reads them
  read_liberty -max $views/vqm_func_$tag.lib
  read_liberty -min $views/vqm_func_${tag}_early.lib
  set netlist [open $views/vqm.v]
  set declarations {}
  set connections {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      lappend declarations [string trim $line]
      lappend connections ".$port\($port\)"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $views/checks/vqm_wrapper.v
  set out [open $wrapper w]
  puts $out "module vqm_wrapper ([join [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}] {, }]);"
  puts $out "  [join $declarations "\n  "]"
  puts $out "  vqm u_vqm ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design vqm_wrapper
}

# the same constraints on both sides: clocks at the pins, no derate,
# every other port against the clock of its side
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set ring_ports [get_ports {ring_in* ring_rst_n}]
set core_inputs [get_ports -filter "direction == input && name != clk_core && name != clk_ring && name !~ ring_*" *]
set_input_delay 0 -clock clk_core $core_inputs
set_input_delay 0 -clock clk_ring $ring_ports
set_output_delay 0 -clock clk_core [get_ports -filter "direction == output && name !~ ring_out*" *]
set_output_delay 0 -clock clk_ring [get_ports ring_out*]
# the model was written with this exception of the hand-off constraints
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

proc worst {paths} {
  set slack ""
  foreach path_end $paths {
    set value [sta::time_sta_ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set out [open $table w]
foreach port [get_ports -filter "direction == input && name != clk_core && name != clk_ring" *] {
  set name [get_full_name $port]
  set setup [worst [find_timing_paths -from $port -path_delay max -group_path_count 1]]
  set hold [worst [find_timing_paths -from $port -path_delay min -group_path_count 1]]
  puts $out [list $name input $setup $hold]
}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set setup [worst [find_timing_paths -to $port -path_delay max -group_path_count 1]]
  set hold [worst [find_timing_paths -to $port -path_delay min -group_path_count 1]]
  puts $out [list $name output $setup $hold]
}
close $out
puts "port slacks of the $side at $tag in $table"
