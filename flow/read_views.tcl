# Reads the hand-off netlist with its parasitics and one mode's SDC
# (VIEW_MODE) in sta at SS, and reports what the timer finds. With
# VIEW_SDC=constraints it reads the mode's constraints file instead, as
# sign-off does, for comparison.
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
suppress_msg 1212
# setup.tcl is written for openroad, whose suppress_message takes the tool's name
proc suppress_message {tool id} {
  suppress_msg $id
}
set corners slow
source [file join [file dirname [info script]] setup.tcl]

read_verilog $views/vqm.v
link_design vqm
puts "netlist $views/vqm.v: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

set spef $views/vqm_SS.spef
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
  set spef $views/vqm_placement_SS.spef
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "parasitics $spef"
report_parasitic_annotation

if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) eq "constraints"} {
  set sdc [dict get {func constraints/vqm_func.sdc shift constraints/vqm_shift.sdc capture constraints/vqm_shift.sdc} $mode]
  set ::clock_tree_built 1
  set ::env(SCAN_ENABLE) [dict get {func 0 shift 1 capture free} $mode]
} else {
  set sdc $views/vqm_$mode.sdc
}
read_sdc -echo $sdc
puts "constraints $sdc"

puts "check_setup:"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock {clk_core clk_half clk_quarter clk_ring} {
  if {[get_clocks -quiet $clock] eq ""} {
    continue
  }
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1] 0]
    if {$worst ne ""} {
      puts [format "worst %s to %s: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $clock [sta::time_sta_ui [$worst slack]]]
    }
  }
}
