source flow/setup.tcl

set final_db build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set final_db $::env(FINAL_DB)
}
set spef [file rootname $final_db].spef
if {[info exists ::env(FINAL_SPEF)]} {
    set spef $::env(FINAL_SPEF)
}
set table_file $build/reports/cross_ratio_skew.txt
if {[info exists ::env(CROSS_RATIO_TABLE)]} {
    set table_file $::env(CROSS_RATIO_TABLE)
}

set skew_limit 80.0
set insertion_limits {clk_core 350.0 clk_half 420.0 clk_quarter 420.0}

set failures 0

proc report {check passed detail} {
    if {$passed} {
        puts "PASS $check: $detail"
    } else {
        puts "FAIL $check: $detail"
        incr ::failures
    }
}

if {![file exists $final_db]} {
    report database 0 "$final_db does not exist"
    exit 1
}
read_db $final_db

if {[file exists $spef]} {
    read_spef $spef
    set parasitics "parasitics from $spef"
} else {
    # Clock wires are estimated on M5, where the tree is routed. The
    # platform's default resistance is several times higher.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}
puts $parasitics

# functional constraints, clocks propagated
# Sign-off holds scan_en low in the functional mode, so it is held here too.
set ::clock_tree_built 1
if {![info exists ::env(SCAN_ENABLE)]} {
    set ::env(SCAN_ENABLE) 0
}
read_sdc $::env(SDC_FILE)

# sink arrivals
# The master clock also reaches the divided and ring registers, through the
# dividing gates and the test mux, so a pin belongs to the most derived
# clock that reaches it. Clock gates pass the clock on and are no sinks.
# Arrivals are those of the rising edge at the slow corner, late, from the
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

set arrival [dict create]
set clock_of [dict create]
set sinks [dict create clk_core {} clk_half {} clk_quarter {} clk_ring {}]
set macro_sinks [dict create clk_core 0 clk_half 0 clk_quarter 0 clk_ring 0]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match ICG* $master]} {
        continue
    }
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    set clock [lindex [lmap name {clk_ring clk_quarter clk_half clk_core} {
        if {$name in $names} {set name} else continue
    }] 0]
    set time [expr {$clock eq "" ? "" : [rise_arrival $pin $clock]}]
    if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set arrival $pin $time
    dict set clock_of $pin $clock
    dict lappend sinks $clock $pin
    if {$master in $macro_masters} {
        dict incr macro_sinks $clock
    }
}
report clock_arrivals [expr {[llength $unclocked] == 0}] \
    "[dict size $arrival] register and macro clock pins with a propagated arrival[expr {[llength $unclocked] ? ", none at [llength $unclocked]: [lrange $unclocked 0 4]" : ""}]"

proc by_arrival {a b} {
    return [expr {[dict get $::arrival $a] < [dict get $::arrival $b] ? -1 : 1}]
}

# skew and insertion delay by domain
dict for {clock pins} $sinks {
    if {[llength $pins] == 0} {
        report "skew $clock" 0 "no register or macro clock pins"
        continue
    }
    set ordered [lsort -command by_arrival $pins]
    set early [lindex $ordered 0]
    set late [lindex $ordered end]
    set skew [expr {[dict get $arrival $late] - [dict get $arrival $early]}]
    report "skew $clock" [expr {$skew <= $skew_limit}] [format \
        "%.1f ps over %d register and %d macro clock pins, %.1f at %s to %.1f at %s (at most %.0f)" \
        $skew [expr {[llength $pins] - [dict get $macro_sinks $clock]}] [dict get $macro_sinks $clock] \
        [dict get $arrival $early] [get_full_name $early] [dict get $arrival $late] [get_full_name $late] \
        $skew_limit]
    set insertion [dict get $arrival $late]
    if {[dict exists $insertion_limits $clock]} {
        set limit [dict get $insertion_limits $clock]
        report "insertion $clock" [expr {$insertion <= $limit}] \
            [format "%.1f ps at %s (at most %.0f)" $insertion [get_full_name $late] $limit]
    } else {
        puts [format "insertion %s: %.1f ps at %s (no limit)" $clock $insertion [get_full_name $late]]
    }
}

# cross-ratio pairs
# Each endpoint that a path from another ratio reaches is traced back to
# every register or macro of that ratio in its fan-in, through the arcs
# that the constants leave enabled.
set ratio_clocks {clk_core clk_half clk_quarter}
set clock_pin_of [dict create]
dict for {pin clock} $clock_of {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

set pairs [dict create]
set counts {}
foreach launch $ratio_clocks {
    foreach capture $ratio_clocks {
        if {$launch eq $capture} {
            continue
        }
        set found 0
        foreach path_end [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 10000000 -endpoint_path_count 1] {
            set capture_pin [get_property $path_end endpoint_clock_pin]
            if {![dict exists $clock_of $capture_pin] || [dict get $clock_of $capture_pin] ne $capture} {
                continue
            }
            foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
                set launch_pin $start
                if {![dict exists $clock_of $start]} {
                    set name [get_full_name [$start instance]]
                    if {![dict exists $clock_pin_of $name]} {
                        continue
                    }
                    set launch_pin [dict get $clock_pin_of $name]
                }
                if {[dict get $clock_of $launch_pin] ne $launch} {
                    continue
                }
                set key [list $launch_pin $capture_pin]
                if {![dict exists $pairs $key]} {
                    dict set pairs $key [expr {[dict get $arrival $launch_pin] - [dict get $arrival $capture_pin]}]
                    incr found
                }
            }
        }
        puts "pairs from $launch to $capture: $found"
        lappend counts "$launch to $capture $found"
    }
}

# hand-off table, worst first
set rows [lsort -real -decreasing -index 4 [lmap {key difference} $pairs {
    lassign $key launch_pin capture_pin
    list [get_full_name $launch_pin] [get_full_name $capture_pin] \
        [dict get $arrival $launch_pin] [dict get $arrival $capture_pin] [expr {abs($difference)}]
}]]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "Cross-ratio clock skew between clk_core, clk_half and clk_quarter"
puts $table ""
puts $table "[llength $rows] register and macro pairs on timing paths ([join $counts {, }]), worst first."
puts $table "Arrivals are those of the rising edge from the clock port, late, at the slow corner, with $parasitics."
puts $table "Skew is the launch arrival less the capture arrival, and the limit of $skew_limit ps holds in both directions."
puts $table ""
puts $table [format "%-70s %-70s %9s %9s %9s" "launch clock pin" "capture clock pin" "launch" "capture" "skew"]
foreach row $rows {
    lassign $row launch_name capture_name launch_time capture_time
    puts $table [format "%-70s %-70s %9.1f %9.1f %9.1f" $launch_name $capture_name $launch_time $capture_time \
        [expr {$launch_time - $capture_time}]]
}
close $table

if {[llength $rows] == 0} {
    report cross_ratio_skew 0 "no register pairs on paths between clk_core, clk_half and clk_quarter"
} else {
    set worst [lindex $rows 0]
    set over 0
    foreach row $rows {
        if {[lindex $row 4] > $skew_limit} {
            incr over
        }
    }
    report cross_ratio_skew [expr {$over == 0}] [format \
        "%d pairs, %d over %.0f ps, worst %.1f ps from %s to %s, table in %s" \
        [llength $rows] $over $skew_limit [lindex $worst 4] [lindex $worst 0] [lindex $worst 1] $table_file]
}

exit [expr {$failures > 0}]
