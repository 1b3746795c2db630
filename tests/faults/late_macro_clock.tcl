# deliberate test bug: the clock pin of one returning-bundle staging macro hangs behind 24 more buffers

set final_db build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set final_db $::env(FINAL_DB)
}
set faulty_db $final_db
if {[info exists ::env(FAULTY_DB)]} {
    set faulty_db $::env(FAULTY_DB)
}

read_db $final_db
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *u_ret_stage* [$inst getName]]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no returning-bundle staging macro"
}

set pin [$macro findITerm clk]
set net [$pin getNet]
set box [$pin getBBox]
$pin disconnect
for {set stage 0} {$stage < 24} {incr stage} {
    set inst [odb::dbInst_create $block $buffer late_clock_buffer_$stage]
    set next [odb::dbNet_create $block late_clock_$stage]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net $next
}
$pin connect $net
puts "[$macro getName] clocked through 24 more buffers"

write_db $faulty_db
