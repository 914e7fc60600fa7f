# ==============================================================================
# clock_wires.tcl  Trunk pre-route obstructions and clock wire handling
# ==============================================================================
# Procedures of the route and ECO stages. They work on the nets that
# clock_nets.tcl classes, which is sourced first.

# ------------------------------------------------------------------------------
# Trunk pre-route
# ------------------------------------------------------------------------------
# The detailed router joins two loads of one trunk net whose input pins stand
# 1.1 to 2.2 um apart by a wire on M2 or M3 in place of two via stacks to M6,
# off the guides: 27 of run 19's 52 trunk pieces off M6 and M7 were such
# joins, and guides alone do not stop it. It also steps between M6 tracks
# through M5 away from any pin. The trunk nets are therefore routed on their
# own first, with routing obstructions on M2 to M5 over the whole die except
# a zone around each trunk pin for its via stack. A zone reaches 0.6 um beyond
# its pin's shape, within the 1 um of pin access that the clock-layer report
# allows, and less where another trunk pin stands near: zones of two pins
# 0.6 um or more apart keep 0.2 um between them, so that no wire joins them
# below M6, also not through a third net's zone, and no zone reaches less
# than 0.2 um. Returns the obstructions.

# Bounding boxes of a net's pins as {x0 y0 x1 y1}
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Nets of the given dict with wire pieces off the layers in keep, counted by
# piece, as the clock-layer report finds them. Vias are passed. A piece on
# a layer in near (every layer when near is "*") is passed too where it lies
# wholly within 1 um of one of the net's own pins, the reach of pin access.
proc wire_strays {nets keep near} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 1.0]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set strays [dict create]
    dict for {name class} $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins [pin_boxes $net]
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {$layer in $keep} {
                    continue
                }
                set box [$shape getBox]
                set near_pin 0
                foreach pin [expr {$near eq "*" || $layer in $near ? $pins : {}}] {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 - $reach && [$box xMax] <= $x1 + $reach &&
                        [$box yMin] >= $y0 - $reach && [$box yMax] <= $y1 + $reach} {
                        set near_pin 1
                        break
                    }
                }
                if {!$near_pin} {
                    dict incr strays $name
                }
            }
        }
    }
    return $strays
}

# Nets named in a detailed route's marker report, as a dict
proc marker_nets {file} {
    set named [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            dict set named $name 1
        }
    }
    close $stream
    return $named
}

# Gap between two boxes, the larger of the gaps across x and across y
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

# Union of intervals {a b}, sorted
proc interval_union {intervals} {
    set union {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {[llength $union] && $a <= [lindex $union end 1]} {
            lset union end 1 [expr {max([lindex $union end 1], $b)}]
        } else {
            lappend union [list $a $b]
        }
    }
    return $union
}

# An M5 via landing is one M5 track (48 nm pitch, the layer takes wire on
# its tracks only) whose wire keeps 72 nm from a strap (the spacing of a
# wide shape) and from a zone's edge (an obstruction is a wide shape too).
set ::m5_track 48
set ::m5_landing_margin [expr {72 + 12}]

# The x spans of the supply nets' M5 straps, with their y spans
proc m5_strap_spans {} {
    set block [ord::get_db_block]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $spans
}

# The spans of x where an M5 landing's centre may stand, across y0 to y1
proc m5_free_spans {straps y0 y1} {
    set blocked {}
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy1 >= $y0 && $sy0 <= $y1} {
            lappend blocked [list [expr {$sx0 - $::m5_landing_margin}] [expr {$sx1 + $::m5_landing_margin}]]
        }
    }
    set free {}
    set x -1000000000
    foreach span [interval_union $blocked] {
        lassign $span a b
        if {$a > $x} {
            lappend free [list $x $a]
        }
        set x [expr {max($x, $b)}]
    }
    lappend free [list $x 1000000000]
    return $free
}

# Whether a zone from x0 to x1 holds an M5 track for a landing
proc m5_landing {free x0 x1} {
    set lo [expr {$x0 + $::m5_landing_margin}]
    set hi [expr {$x1 - $::m5_landing_margin}]
    foreach span $free {
        lassign $span f0 f1
        if {min($hi, $f1) - max($lo, $f0) >= $::m5_track} {
            return 1
        }
    }
    return 0
}

proc trunk_obstructions {trunks} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set zone [ord::microns_to_dbu 0.6]
    set least [ord::microns_to_dbu 0.2]
    set separation [ord::microns_to_dbu 0.2]

    # Pin zones
    set pins {}
    dict for {name class} $trunks {
        lappend pins {*}[pin_boxes [$block findNet $name]]
    }
    set zones {}
    set narrowed 0
    foreach a $pins {
        set radius $zone
        foreach b $pins {
            if {$a ne $b} {
                set gap [box_gap $a $b]
                if {$gap < 2 * $zone + $separation} {
                    set radius [expr {min($radius, max($least, ($gap - $separation) / 2))}]
                }
            }
        }
        if {$radius < $zone} {
            incr narrowed
        }
        lassign $a x0 y0 x1 y1
        lappend zones [list [expr {$x0 - $radius}] [expr {$y0 - $radius}] \
                            [expr {$x1 + $radius}] [expr {$y1 + $radius}]]
    }

    # Zones under an M5 strap pair. A narrowed zone can lie wholly under a
    # pair, with no M5 track left for the via stack (run 20: 23 of 1,209
    # zones, and 10 of the trunk route's 12 violations were their stacks
    # between or against the straps). Such a zone is widened across x to the
    # nearer side that holds a free M5 track, if that stays within reach.
    set widened 0
    set straps [m5_strap_spans]
    set reach [ord::microns_to_dbu 0.95]
    for {set i 0} {$i < [llength $zones]} {incr i} {
        lassign [lindex $zones $i] zx0 zy0 zx1 zy1
        lassign [lindex $pins $i] x0 y0 x1 y1
        set free [m5_free_spans $straps $zy0 $zy1]
        if {[m5_landing $free $zx0 $zx1]} {
            continue
        }
        set best {}
        foreach span $free {
            lassign $span f0 f1
            # Right of the zone: its right edge must take a track beyond f0
            if {$f1 > $zx1 - $::m5_landing_margin && $f1 - $f0 >= $::m5_track} {
                set right [expr {$f0 + $::m5_track + $::m5_landing_margin}]
                if {$right > $zx1 && $right - $x1 <= $reach &&
                    [m5_landing $free $zx0 $right] &&
                    ($best eq "" || $right - $zx1 < [lindex $best 0])} {
                    set best [list [expr {$right - $zx1}] $zx0 $right]
                }
            }
            if {$f0 < $zx0 + $::m5_landing_margin && $f1 - $f0 >= $::m5_track} {
                set left [expr {$f1 - $::m5_track - $::m5_landing_margin}]
                if {$left < $zx0 && $x0 - $left <= $reach &&
                    [m5_landing $free $left $zx1] &&
                    ($best eq "" || $zx0 - $left < [lindex $best 0])} {
                    set best [list [expr {$zx0 - $left}] $left $zx1]
                }
            }
        }
        if {$best ne ""} {
            lset zones $i [list [lindex $best 1] $zy0 [lindex $best 2] $zy1]
            incr widened
        }
    }

    # The die less the zones, as boxes in slabs across x. An interval that
    # goes on in the next slab goes on as the same box.
    set xs [list [$die xMin] [$die xMax]]
    foreach box $zones {
        lappend xs [expr {max([$die xMin], [lindex $box 0])}] [expr {min([$die xMax], [lindex $box 2])}]
    }
    set xs [lsort -integer -unique $xs]
    set boxes {}
    set open [dict create]
    for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set kept {}
        foreach box $zones {
            if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} {
                lappend kept [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set free [dict create]
        set y [$die yMin]
        foreach hole [interval_union $kept] {
            lassign $hole c d
            if {$c > $y} {
                dict set free [list $y $c] $x0
            }
            set y [expr {max($y, $d)}]
        }
        if {$y < [$die yMax]} {
            dict set free [list $y [$die yMax]] $x0
        }
        dict for {interval start} $open {
            if {[dict exists $free $interval]} {
                dict set free $interval $start
            } else {
                lappend boxes [list $start [lindex $interval 0] $x0 [lindex $interval 1]]
            }
        }
        set open $free
    }
    dict for {interval start} $open {
        lappend boxes [list $start [lindex $interval 0] [$die xMax] [lindex $interval 1]]
    }

    set obstructions {}
    foreach name {M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        foreach box $boxes {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    puts [format "trunk_obstructions: %d trunk pins, %d zones narrowed, %d widened beside M5 straps, %d boxes on each of M2 to M5" \
        [llength $pins] $narrowed $widened [llength $boxes]]
    return $obstructions
}

# Every net but the given ones is set aside for a route: its guides are kept
# and cleared, and it is marked special, which the detailed router leaves
# alone. Returns what restore_nets needs.
proc set_nets_aside {keep} {
    set block [ord::get_db_block]
    set aside {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        $net clearGuides
        $net setSpecial
        lappend aside $net $guides
    }
    return $aside
}

proc restore_nets {aside} {
    foreach {net guides} $aside {
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
}

# Writes a net's wire again with every path of the given type (ROUTED or
# FIXED), shape for shape. The detailed router neither rips up nor rewrites
# a net whose wire starts with a FIXED path, and checks every rule against
# it as against any regular wire. Returns 1 if the net had a wire.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0  { lappend ops [list path [$decoder getLayer]] }
            1  { lappend ops [list junction [$decoder getJunctionValue]] }
            4  { lappend ops [list point {*}[$decoder getPoint]] }
            5  { lappend ops [list point {*}[$decoder getPoint_ext]] }
            6  { lappend ops [list via [$decoder getVia]] }
            7  { lappend ops [list tech_via [$decoder getTechVia]] }
            8  {
                # A patch: offsets from the last point, which the binding
                # reads only from the wire's data after the opcode.
                set id [$decoder getJunctionId]
                lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                                 [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            }
            9  { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            11 { lappend ops [list rule [$decoder getRule]] }
            12 { break }
            default {
                error "set_wire_type: wire of [$net getName] has opcode $op, which set_wire_type does not copy"
            }
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set i 0} {$i < [llength $ops]} {incr i} {
        set item [lindex $ops $i]
        set kind [lindex $item 0]
        switch -- $kind {
            path - junction {
                set next [lindex $ops [expr {$i + 1}]]
                if {[lindex $next 0] eq "rule"} {
                    $encoder newPath [lindex $item 1] $type [lindex $next 1]
                    incr i
                } else {
                    $encoder newPath [lindex $item 1] $type
                }
            }
            point    { $encoder addPoint {*}[lrange $item 1 end] }
            via      { $encoder addVia [lindex $item 1] }
            tech_via { $encoder addTechVia [lindex $item 1] }
            rect     { $encoder addRect {*}[lrange $item 1 end] }
            iterm    { $encoder addITerm [lindex $item 1] }
            bterm    { $encoder addBTerm [lindex $item 1] }
            rule     { error "set_wire_type: wire of [$net getName] has a rule that follows no path" }
        }
    }
    $encoder end
    return 1
}
