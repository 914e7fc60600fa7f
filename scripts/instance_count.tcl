# ==============================================================================
# instance_count.tcl  Placed instances by kind
# ==============================================================================
# openroad -exit -no_init scripts/instance_count.tcl (database in $COUNT_ODB)
set database [expr {[info exists ::env(COUNT_ODB)] ? $::env(COUNT_ODB) : "build/back/final.odb"}]
if {![file readable $database]} {
    puts "instance_count: cannot read $database"
    exit 2
}
read_db $database

set kinds {tap TAPCELL* tie TIE* fill FILLER* decap DECAP*}
set counts [dict create tap 0 tie 0 fill 0 decap 0 macro 0 logic 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } else {
        dict for {name pattern} $kinds {
            if {[string match $pattern [$master getName]]} {
                set kind $name
                break
            }
        }
    }
    dict incr counts $kind
}

set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {kind count} $counts {
    puts [format "%-8s %7d" $kind $count]
}
puts [format "%-8s %7d" total $total]
puts [format "%-8s %7d" "without tap, tie, fill and decap" \
    [expr {$total - [dict get $counts tap] - [dict get $counts tie] - [dict get $counts fill] - [dict get $counts decap]}]]
