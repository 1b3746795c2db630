# deliberate test bug: every second LVT standard cell is swapped to its SLVT twin

set final_db build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set final_db $::env(FINAL_DB)
}
set faulty_db $final_db
if {[info exists ::env(FAULTY_DB)]} {
    set faulty_db $::env(FAULTY_DB)
}

read_db $final_db
set db [ord::get_db]

set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [incr count] % 2} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

write_db $faulty_db
