set placed_db build/flow/3_gpl.odb
if {[info exists ::env(PLACED_DB)]} {
    set placed_db $::env(PLACED_DB)
}
set settings [lsort [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain flow/*.mk]]]
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
}

set failures 0

# A miss that signoff/pending lists under floorplan_<check> stays open, not
# failed, while the measured figure is no worse than the row's first
# percentage. A row with nothing failing under it fails.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
    set pending_file $::env(PENDING_FILE)
}
array set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
            set pending($key) $reason
        }
    }
    close $channel
}
set pending_used {}

proc report {check passed detail {figure ""}} {
    set key floorplan_$check
    if {$passed} {
        puts "PASS $check: $detail"
    } elseif {[info exists ::pending($key)] && $figure ne ""
              && [regexp {([0-9]+(\.[0-9]+)?)%} $::pending($key) -> listed]
              && $figure <= $listed + 0.05} {
        puts "OPEN $check: $detail, listed in $::pending_file as $key"
        lappend ::pending_used $key
    } else {
        puts "FAIL $check: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "[expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc read_settings {} {
    set text ""
    foreach file $::settings {
        set channel [open $file]
        append text [read $channel] \n
        close $channel
    }
    return $text
}

if {![file exists $placed_db]} {
    report database 0 "$placed_db does not exist"
    exit 1
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set flow_text [read_settings]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization
# The outline was fixed at the frozen netlist's 56%. Later netlists are
# held to the same target in that outline, and separately to the global
# placer's density of 0.60. Welltaps and fill are left out.
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
report utilization [expr {abs($utilization - 56.0) <= 1.0}] \
    [format "%.1f%% of the core (56 +/- 1)" $utilization] [format "%.1f" $utilization]

set fixed [expr {abs($core_width - 453.6) < 0.01 && abs($core_height - 226.8) < 0.01}]
report density [expr {$fixed && $utilization <= 60.0}] \
    [format "%.1f%% of a %.2f x %.2f um core (the 453.6 x 226.8 um outline of the freeze, at most 60)" \
    $utilization $core_width $core_height]

# outline
set ratio [expr {$core_width / $core_height}]
report outline [expr {abs($ratio - 2.0) <= 0.02}] \
    [format "core %.2f x %.2f um, %.3f:1 (2:1)" $core_width $core_height $ratio]

# pin edges
proc wanted_edge {name} {
    switch -glob -- $name {
        hbm_* {return north}
        in_* {return west}
        out_* {return east}
        default {return south}
    }
}

proc edge_of {bterm} {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        return unplaced
    }
    set box [$bterm getBBox]
    if {[$box yMax] == [$::die yMax]} {
        return north
    }
    if {[$box yMin] == [$::die yMin]} {
        return south
    }
    if {[$box xMin] == [$::die xMin]} {
        return west
    }
    if {[$box xMax] == [$::die xMax]} {
        return east
    }
    return inside
}

set misplaced {}
set ports 0
set top_pin_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set edge [edge_of $bterm]
    if {$edge ne [wanted_edge [$bterm getName]]} {
        lappend misplaced "[$bterm getName] on $edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set top_pin_layer [expr {max($top_pin_layer, $level)}]
        }
    }
}
report pins [expr {[llength $misplaced] == 0}] \
    "[expr {$ports - [llength $misplaced]}] of $ports signal pins on their edge (hbm north, in west, out east, others south)[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

# macro pairs
# Every macro pin is on one vertical edge. A macro passes when the nearest
# macro on its pin side, in the same row, is of the same master and has its
# pins toward it, so the two share one channel.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc facing {inst side} {
    set box [$inst getBBox]
    set best ""
    set best_gap ""
    foreach other $::macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "east"} {
            set gap [expr {[$near xMin] - [$box xMax]}]
        } else {
            set gap [expr {[$box xMin] - [$near xMax]}]
        }
        if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
            set best $other
            set best_gap $gap
        }
    }
    return $best
}

set unpaired {}
foreach inst $macros {
    set side [pin_side $inst]
    set partner [facing $inst $side]
    set back [expr {$side eq "east" ? "west" : "east"}]
    if {$partner eq "" || [[$partner getMaster] getName] ne [[$inst getMaster] getName] || [pin_side $partner] ne $back} {
        lappend unpaired "[$inst getName] ([$inst getOrient], pins $side)"
    }
}
report macro_pairs [expr {[llength $macros] > 0 && [llength $unpaired] == 0}] \
    "[expr {[llength $macros] - [llength $unpaired]}] of [llength $macros] macros face a partner across their channel[expr {[llength $unpaired] ? ": [some $unpaired]" : ""}]"

# macro rows
# Data banks sit flush with the south core edge, staging with the north.
set off_edge {}
foreach inst $macros {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 {
            if {[$box yMin] != [$core yMin]} {
                lappend off_edge "[$inst getName] not on the south edge"
            }
        }
        fakeram7_64x256 {
            if {[$box yMax] != [$core yMax]} {
                lappend off_edge "[$inst getName] not on the north edge"
            }
        }
    }
}
report macro_rows [expr {[llength $off_edge] == 0}] \
    "banks flush south, staging flush north[expr {[llength $off_edge] ? ": [some $off_edge]" : ""}]"

# keep-outs
# The rows are cut one halo, the flow's own setting, around every macro. No
# row may reach into it, so that legalized cells stay clear of macro pins.
if {![regexp {(?n)^\s*set\s+halo\s+([0-9.]+)} $flow_text -> halo]} {
    report keepouts 0 "no halo setting found in [join $settings {, }]"
} else {
    set reach [expr {round($halo * $dbu) - 1}]
    set intruders {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
                [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
                lappend intruders "[$row getName] by [$macro getName]"
            }
        }
    }
    report keepouts [expr {[llength $intruders] == 0}] \
        "[llength $intruders] row segments within the $halo um halo of a macro[expr {[llength $intruders] ? ": [some $intruders]" : ""}]"
}

# routing layers
# Signals and clocks route on M1 to M7, and the pins sit on those layers.
set tech [ord::get_db_tech]
set m7 [[$tech findLayer M7] getRoutingLevel]
set layer_tops {}
foreach line [regexp -all -inline {(?n)^\s*set_routing_layers.*$} $flow_text] {
    foreach {option kind top} [regexp -all -inline -- {-(signal|clock)\s+M\d+-(M\d+)} $line] {
        lappend layer_tops "$kind $top"
    }
}
foreach {line kind top} [regexp -all -inline {(?n)^\s*(?:export\s+)?(MAX_ROUTING_LAYER|MAX_CLOCK_ROUTING_LAYER)\s*[?:]?=\s*(M\d+)} $flow_text] {
    lappend layer_tops "$kind $top"
}
set layer_tops [lsort -unique $layer_tops]
set too_high [lsearch -all -inline -not -regexp $layer_tops { M[1-7]$}]
set signal_tops [lsearch -all -inline -regexp $layer_tops {^(signal|MAX_ROUTING_LAYER) }]
set reaches_m7 [expr {[llength $signal_tops] > 0 && [lsearch -not -regexp $signal_tops { M7$}] < 0}]
report routing_layers [expr {[llength $layer_tops] > 0 && [llength $too_high] == 0 && $reaches_m7 && $top_pin_layer <= $m7}] \
    "settings [expr {[llength $layer_tops] ? [join $layer_tops {, }] : {none found}}]; top pin layer M$top_pin_layer (signals up to M7)"

# scan chains
# A chain is followed from scan_in through buffers and scan flops to
# scan_out. Each chain stays in one clock domain, and no chain ends on the
# first stage of a synchronizer.
proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A flop's domain is the first root on its clock path: a clock port, a
# dividing gate or the ring mux.
proc domain_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set name [$inst getName]
        foreach {pattern domain} {*u_half_gate* clk_half *u_quarter_gate* clk_quarter *u_ring_mux* clk_ring} {
            if {[string match $pattern $name]} {
                return $domain
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [input_of $inst]
        }
        set net [$clock_pin getNet]
    }
    return unknown
}

# The scan inputs and scan_out ports that a net reaches through repeaters.
proc next_stops {net} {
    set stops {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend stops [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend stops [list flop [$iterm getInst]]
                } elseif {[is_repeater $inst]} {
                    set out [[output_of $inst] getNet]
                    if {$out ne "NULL"} {
                        lappend further $out
                    }
                }
            }
        }
        set nets $further
    }
    return $stops
}

set flops {}
set plain {}
foreach inst $cells {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
set open_inputs 0
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}

if {$open_inputs == [llength $flops]} {
    report scan_chains 0 "not yet stitched: all [llength $flops] scan inputs are open"
} else {
    set problems {}
    set lengths {}
    set chained 0
    set seen [dict create]
    for {set chain 0} {$chain < 16} {incr chain} {
        set start [$block findBTerm "scan_in\[$chain\]"]
        if {$start eq "NULL" || [$start getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] missing"
            continue
        }
        set net [$start getNet]
        set domains {}
        set length 0
        set last ""
        set ended ""
        while {$ended eq ""} {
            set stops [next_stops $net]
            if {[llength $stops] != 1} {
                set ended "[llength $stops] branches after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            lassign [lindex $stops 0] kind stop
            if {$kind eq "port"} {
                set ended [$stop getName]
                break
            }
            set flop $stop
            if {[dict exists $seen [$flop getName]]} {
                set ended "a loop at [$flop getName]"
                break
            }
            dict set seen [$flop getName] 1
            set domain [domain_of $flop]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set last $flop
            incr length
            set output [$flop findITerm QN]
            if {$output eq "NULL"} {
                set output [$flop findITerm Q]
            }
            set net [$output getNet]
            if {$net eq "NULL"} {
                set ended "an open output at [$flop getName]"
                break
            }
        }
        incr chained $length
        lappend lengths $length
        if {$ended ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at $ended"
        }
        if {[llength $domains] > 1} {
            lappend problems "chain $chain mixes [join $domains { and }]"
        }
        if {$last ne "" && [string match *u_meta* [$last getName]]} {
            lappend problems "chain $chain ends on [$last getName]"
        }
    }
    if {$chained != [llength $flops]} {
        lappend problems "[expr {[llength $flops] - $chained}] scan flops on no chain"
    }
    if {[llength $plain]} {
        lappend problems "[llength $plain] flops without scan ([some $plain])"
    }
    report scan_chains [expr {[llength $problems] == 0}] \
        "16 chains of [join $lengths /] flops[expr {[llength $problems] ? ": [some $problems]" : ""}]"
}

# stale rows
foreach key [lsort [array names pending]] {
    if {$key ni $pending_used} {
        report pending_rows 0 "$key in $pending_file has no failing item under it"
    }
}

exit [expr {$failures > 0}]
