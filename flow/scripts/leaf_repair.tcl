# ==============================================================================
# leaf_repair.tcl  Second route of the leaf nets that leave M2 to M5
# ==============================================================================
# The route of every net keeps the leaf nets to guides on M2 to M5, but the
# detailed router may still step onto M6 for a short piece: on run 28,
# 0.22 um of clknet_leaf_106_u_context.gclk. Such a net is found by the
# clock-layer report's rule (any piece above M5, or a piece on M1 that does
# not lie wholly within 1 um of one of the net's own pins), its wire is
# taken up, and it is routed again with every other net held as a FIXED
# wire and M6 and M7 obstructed over the die. Nets set aside as the trunk
# repair sets them lose their wires in the router's write-back once they
# are routed (run 28b). The stage fails if such a net is left unrouted,
# with a violation or still off its layers.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_wires.tcl
load_stage 12_route

set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M6-M7

# Leaf nets with a piece above M5, or on M1 beyond pin access
proc leaf_strays {leaves} {
    return [wire_strays $leaves {M2 M3 M4 M5} {M1}]
}

set leaves [dict filter [clock_net_classes] value leaf]
set strays [leaf_strays $leaves]
puts "leaf_repair: [dict size $strays] leaf nets off M2 to M5: [dict keys $strays]"

if {[dict size $strays]} {
    set again [dict create]
    dict for {name count} $strays {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        dict set again $name leaf
    }

    # Upper layers closed over the die
    set die [$block getDieArea]
    set obstructions {}
    foreach name {M6 M7} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }

    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $again [$net getName]]} {
            continue
        }
        if {[set_wire_type $net FIXED]} {
            lappend held $net
        }
    }
    puts "leaf_repair: [dict size $again] leaf nets routed again, [llength $held] nets held as FIXED wires"
    # The access points of the route of every net are kept, because writing
    # new ones back into the routed database crashed the router (run 28b).
    detailed_route \
        -output_drc           $back_dir/12_leaf_repair_drc.rpt \
        -no_pin_access \
        -or_seed              42 \
        -droute_end_iter      12 \
        -verbose              1
    set violations [detailed_route_num_drvs]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach net $held {
        set_wire_type $net ROUTED
    }

    set unrouted {}
    dict for {name class} $again {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    set still [leaf_strays $again]
    puts "leaf_repair: $violations violations after the second route, [llength $unrouted] nets unrouted ($unrouted),\
        [dict size $still] still off M2 to M5 ([dict keys $still])"
    if {$violations || [llength $unrouted] || [dict size $still]} {
        error "leaf_repair: the second route left $violations violations, [llength $unrouted] unrouted and\
            [dict size $still] straying leaf nets"
    }
}

save_stage 12_leaf_repair
if {![design_is_routed]} {
    error "leaf_repair: the design has unrouted nets"
}
