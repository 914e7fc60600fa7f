# ==============================================================================
# clock_arrivals.tcl  Register clock arrivals by clock branch
# ==============================================================================
# openroad -exit -no_init scripts/clock_arrivals.tcl
# Reads $CLOCK_ARRIVALS_DB (default build/back/final.odb) with the SPEF of
# $CLOCK_ARRIVALS_CORNER (slow or fast) beside it, in functional mode.
set database [expr {[info exists ::env(CLOCK_ARRIVALS_DB)] ? $::env(CLOCK_ARRIVALS_DB) : "build/back/final.odb"}]
set corner   [expr {[info exists ::env(CLOCK_ARRIVALS_CORNER)] ? $::env(CLOCK_ARRIVALS_CORNER) : "slow"}]
set spef     [file join [file dirname $database] final_$corner.spef]
foreach file [list $database $spef] {
    if {![file readable $file]} {
        puts "clock_arrivals: FAIL, cannot read $file"
        exit 1
    }
}

set ::env(BACK_CORNERS) $corner
source flow/scripts/back_setup.tcl
read_db $database
set ::clock_tree_built 1
read_mode func
read_spef $spef

# ------------------------------------------------------------------------------
# Clock path of each register pin
# ------------------------------------------------------------------------------
# The cells between the clock port and a register's clock pin, walked back
# through the drivers of the clock nets: the gate that it sits behind (or
# "free") and the number of buffers and inverters.
proc clock_path {iterm} {
    set gate free
    set buffers 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "free"} {
                set gate [regsub {\.u_clock_gate\.u_icg$|\.u_icg$} [$inst getName] ""]
            }
            set input [$inst findITerm CLK]
        } else {
            incr buffers
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list $gate $buffers]
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [$master getName]] || [$clock_pin getNet] eq "NULL"} {
        set clock_pin [$inst findITerm clk]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
    }
    set pin [get_pins -quiet [$inst getName]/[[$clock_pin getMTerm] getName]]
    if {$pin eq ""} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_name [lindex $clocks 0]] ne "clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    lassign [clock_path $clock_pin] gate buffers
    lappend rows [list $arrival [$inst getName] [$master getName] $gate $buffers]
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
if {!$count} {
    puts "clock_arrivals: FAIL, no register clock pin of clk is timed"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / $count}]
puts [format "clock_arrivals: %d clock pins of clk at %s, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $count $corner [lindex $rows 0 0] [lindex $rows end 0] $mean [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
set groups [dict create]
foreach row $rows {
    lassign $row arrival name master gate buffers
    set kind [expr {[string match fake* $master] ? "macro" : "register"}]
    dict lappend groups "$gate $kind $buffers" [list $arrival $buffers]
}
puts ""
puts [format "%-28s %-8s %6s %8s %8s %8s %7s" Gate Kind Pins Earliest Mean Latest Buffers]
set summary {}
dict for {key members} $groups {
    lassign $key gate kind
    set arrivals [lsort -real [lmap member $members {lindex $member 0}]]
    set depths [lsort -integer [lmap member $members {lindex $member 1}]]
    lappend summary [list [lindex $arrivals end] $gate $kind [llength $arrivals] [lindex $arrivals 0] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] "[lindex $depths 0]-[lindex $depths end]"]
}
foreach line [lsort -real -decreasing -index 0 $summary] {
    lassign $line latest gate kind pins earliest group_mean depths
    puts [format "%-28s %-8s %6d %8.1f %8.1f %8.1f %7s" $gate $kind $pins $earliest $group_mean $latest $depths]
}

# ------------------------------------------------------------------------------
# Latest pins
# ------------------------------------------------------------------------------
puts ""
puts "Latest 15 clock pins"
foreach row [lrange [lreverse $rows] 0 14] {
    lassign $row arrival name master gate buffers
    puts [format "  %8.1f  %-50s %-24s %-20s %d buffers" $arrival $name $master $gate $buffers]
}
# ------------------------------------------------------------------------------
# Clock arrivals on the worst paths
# ------------------------------------------------------------------------------
# From the timing report: the launch and capture clock network delays of each
# of the five worst paths. Setup launches on the late arrival and captures
# on the early one, and hold the other way round, so their difference is
# what the tree costs the path.
foreach check {max min} {
    puts ""
    puts "Worst [expr {$check eq "max" ? "setup" : "hold"}] paths: launch and capture clock network delays (ps)"
    tee -quiet -variable text [list report_checks -path_delay $check -group_path_count 5 -digits 1]
    set found 0
    foreach report [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        regexp {^(\S+)} $report -> start
        regexp {Endpoint: (\S+)} $report -> end
        set delays [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $report]
        regexp {(-?[0-9.]+)\s+slack} $report -> slack
        if {[llength $delays] != 4} {
            continue
        }
        set launch [lindex $delays 1]
        set capture [lindex $delays 3]
        incr found
        puts [format "  slack %7.1f  launch %7.1f  capture %7.1f  difference %7.1f  %s -> %s" \
            $slack $launch $capture [expr {$launch - $capture}] $start $end]
    }
    if {!$found} {
        puts "clock_arrivals: FAIL, no path with both clock network delays in the $check report"
        exit 1
    }
}
puts "clock_arrivals: PASS"
