set final_db build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set final_db $::env(FINAL_DB)
}
set limit 28.0

if {![file exists $final_db]} {
    puts "FAIL slvt_share: $final_db does not exist"
    exit 1
}
read_db $final_db

# Macros, taps, fill and decap are not counted. The kit's decap cells
# are spacers, as the fill is.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL slvt_share: no standard cells in $final_db"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %d of %d standard cells are SLVT, %.1f%% (at most %.0f%%)" \
    $verdict $slvt $cells $share $limit]
exit [expr {$verdict ne "PASS"}]
