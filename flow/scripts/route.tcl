# ==============================================================================
# route.tcl  Detailed route of every net and antenna check
# ==============================================================================
# Starts from the trunk repair stage's database, in which the trunk nets that
# their own routes left clean are FIXED wires (see trunks.tcl and
# trunk_repair.tcl). The detailed router
# neither rips up nor rewrites a FIXED wire and checks every rule against it,
# so these nets keep their wires while every other net is routed; the stage
# fails if one of them changes all the same.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_wires.tcl
load_stage 12_trunk_repair

set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

set fixed {}
set stream [open $back_dir/12_trunk_repair_held.txt]
while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: held trunk net $name is not in the design"
    }
    lappend fixed $net
}
close $stream
puts "route: [llength $fixed] trunk nets held as FIXED wires"
set trunk_before [clock_wire_shapes]

# ------------------------------------------------------------------------------
# Every other net
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc           $back_dir/12_route_drc.rpt \
    -or_seed              42 \
    -droute_end_iter      64 \
    -verbose              1
set violations [detailed_route_num_drvs]
foreach net $fixed {
    set_wire_type $net ROUTED
}
set changed 0
set trunk_after [clock_wire_shapes]
foreach net $fixed {
    if {[dict get $trunk_before [$net getName]] ne [dict get $trunk_after [$net getName]]} {
        incr changed
    }
}
puts "route: $violations violations after detailed route, $changed held trunk nets changed by it"
save_stage 12_route
check_antennas -report_file $back_dir/12_route_antennas.rpt
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
if {$changed} {
    error "route: the route of the other nets changed $changed held trunk nets"
}
if {$violations} {
    error "route: $violations violations are left"
}
