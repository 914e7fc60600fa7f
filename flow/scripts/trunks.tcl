# ==============================================================================
# trunks.tcl  Detailed route of the trunk nets alone
# ==============================================================================
# The detailed router keeps its own copy of the design from one call to the
# next in a process, and a second call takes only the changes that it tracks
# (wires and placement), not a net that has become regular again after being
# set aside, nor its guides: a route of every net after the trunk route in
# the same process stopped at once on DRT-0218 for the nets that had been set
# aside (run 20). So the trunk route is a stage of its own, and the route of
# every net starts from its database in a new process.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_wires.tcl
load_stage 11_guides

set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# The layer ranges are those of the global route. The seed is fixed so that a
# rerun with the same inputs gives the same wires.
set_routing_layers -signal M2-M7 -clock M6-M7

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
# The trunk nets are routed alone, with M2 to M5 obstructed outside the
# zones around their pins (see trunk_obstructions). The obstructions go once
# the trunks are routed, and the trunk wires are written as FIXED while the
# other nets are routed, so that the router's repair passes leave them as
# they are. Trial 20e, on run 19's guides, came down from 728 violations to
# 13 to 17 from the fifth pass on and no further, so the trunk route stops
# after 12 passes, and a trunk net that a violation names stays a ROUTED
# wire, which the route of every net mends with the rest.
set trunks [dict filter [clock_net_classes] value trunk]
set obstructions [trunk_obstructions $trunks]
set aside [set_nets_aside $trunks]
puts "trunks: [dict size $trunks] trunk nets routed first, [expr {[llength $aside] / 2}] nets set aside"
detailed_route \
    -output_drc           $back_dir/12_trunks_drc.rpt \
    -or_seed              42 \
    -droute_end_iter      12 \
    -verbose              1
set trunk_violations [detailed_route_num_drvs]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
restore_nets $aside

# Nets named by the trunk route's violations
set named [dict create]
if {$trunk_violations} {
    set named [marker_nets $back_dir/12_trunks_drc.rpt]
}
set fixed {}
set left {}
dict for {name class} $trunks {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        lappend left $name
    } elseif {$trunk_violations && (![dict size $named] || [dict exists $named $name])} {
        lappend left $name
    } elseif {[set_wire_type $net FIXED]} {
        lappend fixed $net
    }
}
puts "trunks: $trunk_violations violations after the trunk route; [llength $fixed] trunk nets held as FIXED wires,\
    [llength $left] left to the route of every net: $left"

# The held nets, one name a line, for the route of every net
set stream [open $back_dir/12_trunks_held.txt w]
foreach net $fixed {
    puts $stream [$net getName]
}
close $stream
save_stage 12_trunks

