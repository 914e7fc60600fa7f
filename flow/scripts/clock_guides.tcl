# ==============================================================================
# clock_guides.tcl  Guides that hold clock nets to their layers
# ==============================================================================
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
load_stage 11_grt

set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Leaf nets
# ------------------------------------------------------------------------------
# Guides from the route with every net on M2 to M5
set guides [dict create]
set stream [open $back_dir/11_leaf_guides.txt]
while {[gets $stream line] >= 0} {
    dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
close $stream

dict for {name class} [clock_net_classes] {
    if {$class ne "leaf"} {
        continue
    }
    if {![dict exists $guides $name]} {
        error "clock_guides: no M2 to M5 route for leaf net $name"
    }
    set net [$block findNet $name]
    $net clearGuides
    foreach guide [dict get $guides $name] {
        lassign $guide layer via x0 y0 x1 y1 congested
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
            [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}
puts "clock_guides: [dict size $guides] leaf nets take their M2 to M5 guides"

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
puts "clock_guides: [raise_trunk_guides] trunk guide pieces raised to M6 and M7"
puts "clock_guides: [pair_trunk_guides] trunk guide pieces copied between M6 and M7"
puts "clock_guides: [widen_trunk_guides] trunk guide pieces widened beside the straps"

set_routing_layers -signal M2-M7 -clock M6-M7
save_stage 11_guides
