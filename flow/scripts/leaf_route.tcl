# ==============================================================================
# leaf_route.tcl  Route of the leaf clock nets below M6
# ==============================================================================
# The router gives clock-gate feeds the clock range and lets register leaves
# take any signal layer, so leaf nets can reach M6 and M7. This session routes
# the leaf nets alone on M2 to M5, which gives them paths that stay low and
# see the macros' blockages, and writes only their guides. The database is
# not saved.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
load_stage 11_grt

set ::clock_tree_built 1
read_mode func
set_back_rc

# Only the leaf nets are routed. With every other net crowded onto M2 to M5
# as well, the overflow passes sent leaf nets round the crowd: one of 49 um
# across took 110 ps at SS. Routed alone, no flop's clock pin is over 30 ps
# at SS on the global route's parasitics. The leaf wires are a few percent of
# all wire, and the detailed router fits them among the signal nets, whose
# guides come from the full global route.
set_routing_layers -signal M2-M5 -clock M2-M5
set leaf_nets {}
dict for {name class} [clock_net_classes] {
    if {$class eq "leaf"} {
        lappend leaf_nets $name
    }
}
set_nets_to_route $leaf_nets
global_route -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $back_dir/11_leaf_congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set worst 0.0
foreach name $leaf_nets {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
}
puts [format "leaf_route: %d leaf nets, worst clock pin transition %.1f ps" [llength $leaf_nets] $worst]

set stream [open $back_dir/11_leaf_guides.txt w]
set block [ord::get_db_block]
dict for {name class} [clock_net_classes] {
    if {$class ne "leaf"} {
        continue
    }
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        puts $stream [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
}
close $stream
