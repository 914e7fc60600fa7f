# ==============================================================================
# trunk_repair.tcl  Second route of the trunk nets that leave M6 and M7
# ==============================================================================
# The trunk route (trunks.tcl) keeps M2 to M5 for the zones round every trunk
# pin, and a net may still pass from its own pin's zone into the zone of
# another net's pin nearby and climb there, off M6 and M7 beyond the reach of
# its own pins: on run 21's trunk route, one net of 234 went 1.24 um along M2
# from a buffer's input under an M5 strap pair into the zone of the same
# buffer's output pin. Such a net is found by the clock-layer report's rule
# (a piece off M6 and M7 that does not lie wholly within 1 um of one of the
# net's own pins), its wire is taken up, and it is routed again alone, with
# every other trunk net held as a FIXED wire and M2 to M5 obstructed except
# round its own pins. A net that the second route leaves with a violation
# stays a ROUTED wire for the route of every net, as in the trunk stage.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_wires.tcl
load_stage 12_trunks

set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# Trunk nets with a piece off M6 and M7 beyond pin access
proc trunk_strays {trunks} {
    return [wire_strays $trunks {M6 M7} *]
}

set trunks [dict filter [clock_net_classes] value trunk]
set held {}
set stream [open $back_dir/12_trunks_held.txt]
while {[gets $stream name] >= 0} {
    lappend held $name
}
close $stream

set strays [trunk_strays $trunks]
puts "trunk_repair: [dict size $strays] trunk nets with pieces off M6 and M7 beyond pin access: [dict keys $strays]"
if {[dict size $strays]} {
    set again [dict create]
    dict for {name count} $strays {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        dict set again $name trunk
    }
    set obstructions [trunk_obstructions $again]
    set aside [set_nets_aside $trunks]
    puts "trunk_repair: [dict size $again] trunk nets routed again, [expr {[llength $aside] / 2}] nets set aside"
    detailed_route \
        -output_drc           $back_dir/12_trunk_repair_drc.rpt \
        -or_seed              42 \
        -droute_end_iter      12 \
        -verbose              1
    set violations [detailed_route_num_drvs]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    restore_nets $aside

    set named [dict create]
    if {$violations} {
        set named [marker_nets $back_dir/12_trunk_repair_drc.rpt]
    }
    set left {}
    dict for {name class} $again {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" ||
            ($violations && (![dict size $named] || [dict exists $named $name]))} {
            lappend left $name
            set held [lsearch -all -inline -not -exact $held $name]
        } elseif {[set_wire_type $net FIXED] && $name ni $held} {
            lappend held $name
        }
    }
    set still [trunk_strays $again]
    puts "trunk_repair: $violations violations after the second route, [llength $left] nets left to the route of\
        every net ($left), [dict size $still] still off M6 and M7 beyond pin access ([dict keys $still])"
}

set stream [open $back_dir/12_trunk_repair_held.txt w]
foreach name $held {
    puts $stream $name
}
close $stream
puts "trunk_repair: [llength $held] trunk nets held as FIXED wires"
save_stage 12_trunk_repair
