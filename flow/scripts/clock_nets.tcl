# ==============================================================================
# clock_nets.tcl  Trunk and leaf nets of the clock trees
# ==============================================================================
# A leaf net drives at least one flop, latch or macro clock pin. Every other
# net of a tree, from the clock port down to the last buffer level, is a
# trunk net. A clock gate is a cell of the tree like a buffer, so a net that
# feeds clock gates and no register is a trunk net: a gate's feed can span
# a unit, and on M2 to M5 one such net of three gates reached 50 ps at SS.

proc tree_cell {master} {
    global tree_cell_cache
    set name [$master getName]
    if {![info exists tree_cell_cache($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set tree_cell_cache($name) [expr {$cell ne "" &&
            ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $tree_cell_cache($name)
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Returns a dict from net name to trunk or leaf. The walk starts at every
# clock's source port and passes through buffers, inverters and clock gates.
proc clock_net_classes {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "clock_nets: clock [get_name $clock] has a source that is not a connected port"
            }
            lappend queue [$bterm getNet]
        }
    }

    set classes [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $classes [$net getName]]} {
            continue
        }
        set class trunk
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend queue {*}[output_nets $inst]
            } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set class leaf
            } elseif {[tree_cell $master]} {
                lappend queue {*}[output_nets $inst]
            } else {
                set class leaf
            }
        }
        dict set classes [$net getName] $class
    }
    return $classes
}

# The global router gives clock-gate feeds the clock range and lets register
# leaves take any signal layer. Every guide piece of a leaf net on M6 or M7
# moves down two layers (M6 to M4, M7 to M5), which keeps its direction and its
# link to the layers below. The detailed router follows the guides. Nets that
# already have wires are left alone. Returns the number of pieces moved.
proc lower_leaf_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set lower {M6 M4 M7 M5}
    set moved 0
    dict for {name class} [clock_net_classes] {
        set net [$block findNet $name]
        if {$class ne "leaf" || [$net getWire] ne "NULL"} {
            continue
        }
        set guides {}
        set touched 0
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set via [[$guide getViaLayer] getName]
            if {[dict exists $lower $layer]} {
                set layer [dict get $lower $layer]
                incr touched
            }
            if {[dict exists $lower $via]} {
                set via [dict get $lower $via]
            }
            set box [$guide getBox]
            lappend guides [list $layer $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        if {!$touched} {
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
        incr moved $touched
    }
    return $moved
}

# A trunk net whose guide holds only M6 at some spot changes M6 tracks through
# M5, a layer that the router finds as close as M7. Every M6 guide piece of a
# trunk net gets a copy on M7 and every M7 piece one on M6, so that track
# changes stay on the trunk layers. Returns the number of pieces added.
proc pair_trunk_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set added 0
    dict for {name class} [clock_net_classes] {
        set net [$block findNet $name]
        if {$class ne "trunk" || [$net getWire] ne "NULL"} {
            continue
        }
        set copies {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {M6 M7}} {
                continue
            }
            set box [$guide getBox]
            lappend copies [list [expr {$layer eq "M6" ? "M7" : "M6"}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach copy $copies {
            lassign $copy layer x0 y0 x1 y1
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer M7] \
                [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr added [llength $copies]
    }
    return $added
}

# The global router can still lay parts of a trunk net on M2 to M5 away from
# its pins. Those pieces move up to the trunk layer of the same direction (M2
# and M4 to M6, M3 and M5 to M7). Where a moved piece crosses a pin's
# global-route cell, that cell keeps a stack from the old layer up to the new
# one, so the guides stay connected. Returns the number of pieces moved.
proc raise_trunk_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set upper {M2 M6 M3 M7 M4 M6 M5 M7}
    set raised 0
    dict for {name class} [clock_net_classes] {
        set net [$block findNet $name]
        if {$class ne "trunk" || [$net getWire] ne "NULL"} {
            continue
        }
        set cells {}
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] eq "M1"} {
                set box [$guide getBox]
                lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set guides {}
        set touched 0
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set via [[$guide getViaLayer] getName]
            set box [$guide getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set inside 0
            foreach cell $cells {
                lassign $cell x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {$inside || ![dict exists $upper $layer]} {
                lappend guides [list $layer $via {*}$rect]
                continue
            }
            set target [dict get $upper $layer]
            lappend guides [list $target M7 {*}$rect]
            set bottom [[$tech findLayer $layer] getRoutingLevel]
            set top [[$tech findLayer $target] getRoutingLevel]
            foreach cell $cells {
                lassign $cell x0 y0 x1 y1
                if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    for {set level $bottom} {$level < $top} {incr level} {
                        set name [[$tech findRoutingLayer $level] getName]
                        set next [[$tech findRoutingLayer [expr {$level + 1}]] getName]
                        lappend guides [list $name $next {*}$cell]
                    }
                }
            }
            incr touched
        }
        if {!$touched} {
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr raised $touched
    }
    return $raised
}

# Every M6 and M7 guide piece of a trunk net grows by two global-route cells
# across x and one across y, so that the detailed router can step past the
# power grid's landing pads on M6 and M7 without leaving the trunk layers.
# On run 11, under the former M7 strap pairs, it took 134 trunk legs over
# 1.1 um down to M5 or M3. Returns the number of pieces widened.
proc widen_trunk_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set widened 0
    dict for {name class} [clock_net_classes] {
        set net [$block findNet $name]
        if {$class ne "trunk" || [$net getWire] ne "NULL"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set via [[$guide getViaLayer] getName]
            set box [$guide getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer in {M6 M7}} {
                set cell [expr {min([$box dx], [$box dy])}]
                set rect [list [expr {max([$die xMin], [$box xMin] - 2 * $cell)}] \
                               [expr {max([$die yMin], [$box yMin] - $cell)}] \
                               [expr {min([$die xMax], [$box xMax] + 2 * $cell)}] \
                               [expr {min([$die yMax], [$box yMax] + $cell)}]]
                incr widened
            }
            lappend guides [list $layer $via {*}$rect]
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
    return $widened
}

# Every clock net's wire as a sorted list of layer (or via) and box, by net
# name, for comparing a database before and after a step.
proc clock_wire_shapes {} {
    set block [ord::get_db_block]
    set shapes [dict create]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    dict for {name class} [clock_net_classes] {
        set wire [[$block findNet $name] getWire]
        set list {}
        if {$wire ne "NULL"} {
            set walk [odb::dbWirePathItr]
            $walk begin $wire
            while {[$walk getNextPath $path]} {
                while {[$walk getNextShape $piece]} {
                    set shape [$piece cget -shape]
                    set box [$shape getBox]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
                    } else {
                        set layer [[$shape getTechLayer] getName]
                    }
                    lappend list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set shapes $name [lsort $list]
    }
    return $shapes
}

# Nets of two clock_wire_shapes results whose wires differ, and the number
# of shapes that either holds and the other lacks.
proc clock_wire_changes {before after} {
    set nets 0
    set pieces 0
    dict for {name list} $before {
        set other [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {$list eq $other} {
            continue
        }
        incr nets
        set count [dict create]
        foreach shape $list {
            dict incr count $shape
        }
        foreach shape $other {
            dict incr count $shape -1
        }
        dict for {shape n} $count {
            incr pieces [expr {abs($n)}]
        }
    }
    return [list $nets $pieces]
}

# Registers of clk that take an input port or drive an output port
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk pclk}} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin ne "" && ![string match *u_icg $name] &&
            [get_name [lindex [get_property $clock_pin clocks] 0]] eq "clk"} {
            lappend registers $name
        }
    }
    return [lsort -unique $registers]
}
