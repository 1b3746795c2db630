# deliberate test bug: the scan input of the middle flop of chain 5 is tied low, so the chain breaks there

set final_db build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set final_db $::env(FINAL_DB)
}
set faulty_netlist build/flow/6_final.v
if {[info exists ::env(FAULTY_NETLIST)]} {
    set faulty_netlist $::env(FAULTY_NETLIST)
}

read_db $final_db
set block [ord::get_db_block]

# follow chain 5 through its flops and repeaters
proc next_flop {net} {
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            lappend repeaters $inst
        }
    }
    foreach inst $repeaters {
        set found [next_flop [[$inst findITerm Y] getNet]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

set flops {}
set flop [next_flop [[$block findBTerm {scan_in[5]}] getNet]]
while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
}
if {[llength $flops] < 2} {
    error "chain 5 has [llength $flops] flops"
}

set middle [expr {[llength $flops] / 2}]
set cut [lindex $flops $middle]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] chain_cut_tie]
set low [odb::dbNet_create $block chain_cut_low]
[$tie findITerm L] connect $low
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect $low
puts "chain 5 of [llength $flops] flops cut at flop $middle, [$cut getName]"

write_verilog $faulty_netlist
