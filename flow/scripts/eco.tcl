# ==============================================================================
# eco.tcl  Extracted timing, incremental repair and fill
# ==============================================================================
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_wires.tcl
source flow/scripts/vt_swap.tcl

set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input

set ::clock_tree_built 1
read_mode func
set_back_rc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF, written by its own
# session, is read for each corner on its own, since a single read leaves the
# fast corner's hold a few ps off.
foreach corner $back_corners {
    read_spef -corner $corner $back_dir/$eco_input.spef
}
report_stage ${eco_output}_before func
write_pin_slews $back_dir/${eco_output}_before_slews.txt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]

# ------------------------------------------------------------------------------
# Flavour swaps
# ------------------------------------------------------------------------------
# Misses are first mended by swapping cells between RVT, LVT and SLVT, which
# needs no new route. The margins are those of the repair round below, less
# its allowance for estimated wires, since these parasitics are extracted.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {$repair && ($setup < 0 || $hold < 0 || $slews > 0)} {
    set slews_left [vt_swap_slews 1.5]
    set setup_short [vt_swap_paths max 2.0]
    set hold_short [vt_swap_paths min 4.0]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    puts [format "eco: after swaps setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]
}

# Port registers of clk must lie within 5% of the period of their mean
# arrival at SS. The swaps start 6 ps inside that, as extraction at sign-off
# read up to 2.3 ps further than this stage on run 15.
set port_limit [expr {0.05 * 941.0}]
set registers [port_registers]
lassign [vt_port_skew $registers] port_skew port_register
puts [format "eco: port skew %.1f ps at %s, %d port registers" $port_skew $port_register [llength $registers]]
if {$repair && $port_skew > $port_limit - 6.0} {
    set port_skew [vt_swap_port_skew $registers [expr {$port_limit - 6.0}]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    puts [format "eco: after port swaps port skew %.1f ps, setup %.1f ps, hold %.1f ps, %d slew violations" \
              $port_skew $setup $hold $slews]
}

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------
# Only new, resized and moved cells change. Every signal net then loses its
# wire and is routed again, the global router first and the detailed router
# after it, around the clock wires, which stand as they were routed. This
# round is left for misses that swaps cannot mend.
if {$repair && ($setup < 0 || $hold < 0 || $slews > 0)} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    # The nets that the repair changes lose their extracted parasitics and
    # are timed on placement estimates; the rest keep the SPEF. With no
    # source set, the repair timed them on wire-load models, which carry no
    # wire here (EST-0027 on trial 30a). The estimates fall short of the
    # extracted slew on long nets, so slew keeps 10% in hand. Output ports
    # that the repair leaves over the limit get stronger drivers.
    est::set_parasitics_src placement
    repair_design_all -slew_margin 10 -cap_margin 5
    set ports_left [step_up_port_drivers 10]
    if {[llength $ports_left]} {
        puts "eco: ports still over the slew limit: $ports_left"
    }
    repair_timing -setup -setup_margin 2 -skip_last_gasp
    repair_hold -hold_margin 4 -max_buffer_percent 5

    # Cells that kept their master and place are locked while the new and
    # resized ones are legalized, so that no routed neighbour moves.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    # New and resized cells keep a site clear on each side. Abutting a routed
    # flop, they left its SI or SE pin without an access point (DRT-1231).
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list $master [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]

    # Every signal net loses its wire, and so does a clock net on a changed
    # cell. A route of the touched nets alone stopped on pins of untouched
    # nets without an access point (DRT-1231): on run 11 at
    # u_residence.s5_sum[63]/SI, 26 um from the nearest new cell, and on
    # trial 19a, with every cell's access computed again, at
    # u_regs.dropped[7]/D in the third iteration. The clock wires stay
    # regular wires (held as FIXED below), so the router checks every rule
    # against them. A round that held them as special wiring instead left
    # spacing faults against them (154 on run 14), since the router checks
    # no corner or end-of-line rule against special wiring.
    set clock_classes [clock_net_classes]
    set touched_names [dict create]
    foreach net $touched {
        dict set touched_names [$net getName] 1
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || ([dict exists $clock_classes [$net getName]] &&
                                 ![dict exists $touched_names [$net getName]])} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [llength $touched] nets touched, $rerouted nets routed again, [dict size $clock_classes] clock nets in all"
    global_route -end_incremental -congestion_report_file $back_dir/${eco_output}_congestion.rpt
}

# A round that changed no cell leaves the wires as they are.
if {[info exists touched] && [llength $touched]} {
    puts "eco: [lower_leaf_guides] leaf guide pieces moved from M6 and M7 to M4 and M5"
    puts "eco: [raise_trunk_guides] trunk guide pieces raised to M6 and M7"
    puts "eco: [pair_trunk_guides] trunk guide pieces copied between M6 and M7"

    # Resized and new cells have no access points while the rest keep those
    # of the first route. That mix stopped the router on run 11 (DRT-1231)
    # and, with held nets, as it wrote its access points back (a crash in
    # dbITerm::setAccessPoint), so every cell's pin access is computed again.
    set last_index -1
    set masters [dict create]
    foreach inst [$block getInsts] {
        set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index <= $last_index} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    # The router's repair passes rip up every ROUTED wire in a window with a
    # violation, clock wires included: on trial 19f they changed 78 clock
    # nets and raised the trunk pieces off M6 and M7 from 55 to 116. The
    # clock wires are therefore written as FIXED while the router runs, and
    # as ROUTED again after it. The wires are compared before and after.
    set clock_before [clock_wire_shapes]
    set fixed {}
    dict for {name class} $clock_classes {
        set net [$block findNet $name]
        if {[set_wire_type $net FIXED]} {
            lappend fixed $net
        }
    }
    puts "eco: [llength $fixed] clock nets held as FIXED wires"
    detailed_route \
        -output_drc      $back_dir/${eco_output}_drc.rpt \
        -or_seed         42 \
        -droute_end_iter 64 \
        -verbose         1
    set violations [detailed_route_num_drvs]
    foreach net $fixed {
        set_wire_type $net ROUTED
    }
    lassign [clock_wire_changes $clock_before [clock_wire_shapes]] changed_nets changed_pieces
    puts "eco: $changed_nets clock nets changed by the route ($changed_pieces shapes)"
    check_antennas -report_file $back_dir/${eco_output}_antennas.rpt
    if {$violations} {
        save_stage $eco_output
        error "eco: $violations routing violations are left"
    }
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers of every flavour, since each row segment takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires beside them. Only the last round fills.
if {$::env(ECO_FILL)} {
    filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# The database is saved before the extraction for the report, which drops the
# router's patches.
save_stage $eco_output
report_flavours $eco_output
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $back_dir/$eco_output.spef
foreach corner $back_corners {
    read_spef -corner $corner $back_dir/$eco_output.spef
}
report_stage $eco_output func
