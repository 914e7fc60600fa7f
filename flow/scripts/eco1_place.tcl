# ==============================================================================
# eco1_place.tcl  Placement of ECO cells on filler sites
# ==============================================================================
# A new cell takes filler sites only, in the row nearest its target, with one
# filler site left on each side, no M1 or M2 clock wire over it and, where a
# site within 4 um allows, no M1 or M2 wire of another net.
# Abutting a routed flop, a new cell left its SI or SE pin without an access
# point (DRT-1231 on run 11), and under a held M2 wire its pins could not be
# reached without a short (run 25a). No other cell moves. The fillers that give way are listed, and the sites that they leave
# beside a new cell are filled again with fillers of the same flavour.

# Rows by origin y, and the filler runs of each row as {x0 x1 {fillers}},
# contiguous and sorted
proc fill_sites_init {} {
    global rows runs row_height removed_fillers fill_index
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set rows $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}] \
            [$row getOrient] [[$row getSite] getWidth]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set fillers_by_row [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set runs [dict create]
    dict for {y fillers} $fillers_by_row {
        set row_runs {}
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {[llength $run] && [lindex $run 1] == $x0} {
                lset run 1 $x1
                lset run 2 [concat [lindex $run 2] [list $filler]]
            } else {
                if {[llength $run]} {
                    lappend row_runs $run
                }
                set run [list $x0 $x1 [list $filler]]
            }
        }
        lappend row_runs $run
        dict set runs $y $row_runs
    }
    # M1 and M2 wire of every routed net, as x spans by row, those of clock
    # nets apart
    global wire_spans clock_spans
    set wire_spans [dict create]
    set clock_spans [dict create]
    set classes [clock_net_classes]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
                        continue
                    }
                } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                    continue
                }
                set box [$shape getBox]
                set first [expr {([$box yMin] / $row_height) * $row_height}]
                for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
                    if {[dict exists $classes [$net getName]]} {
                        dict lappend clock_spans $y [list [$box xMin] [$box xMax]]
                    } else {
                        dict lappend wire_spans $y [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
    }

    if {![info exists removed_fillers]} {
        set removed_fillers {}
    }
    if {![info exists fill_index]} {
        set fill_index 0
    }
}

proc filler_master {width flavour} {
    set db [ord::get_db]
    foreach name [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour] {
        set master [$db findMaster $name]
        if {$master ne "NULL" && [$master getWidth] <= $width} {
            return $master
        }
    }
    error "eco1_place: no $flavour filler fits $width"
}

proc fill_gap {x0 x1 y orient flavour} {
    global fill_index
    set block [ord::get_db_block]
    set x $x0
    while {$x < $x1} {
        set master [filler_master [expr {$x1 - $x}] $flavour]
        set filler [odb::dbInst_create $block $master eco1_fill_[incr fill_index]]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
    }
}

# Nearest free spot for a cell of the given width; {x y} in database units
proc free_spot {width target_x target_y} {
    global runs rows wire_spans clock_spans
    # A site under another net's M1 or M2 wire counts as 4 um further away.
    set wire_penalty 4000
    set best {}
    set best_cost inf
    dict for {y row_runs} $runs {
        set dy [expr {abs($y - $target_y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set site [lindex [dict get $rows $y] 3]
        set origin [lindex [dict get $rows $y] 0]
        foreach run $row_runs {
            lassign $run x0 x1
            set low [expr {$x0 + $site}]
            set high [expr {$x1 - $site - $width}]
            if {$high < $low} {
                continue
            }
            set spans [expr {[dict exists $wire_spans $y] ? [dict get $wire_spans $y] : {}}]
            set clocks [expr {[dict exists $clock_spans $y] ? [dict get $clock_spans $y] : {}}]
            set start [expr {min(max($target_x, $low), $high)}]
            set start [expr {$origin + (($start - $origin) / $site) * $site}]
            if {$start < $low} {
                incr start $site
            }
            # Sites outward from the target, the nearest free one first
            for {set step 0} {$step * $site <= $high - $low && $step * $site + $dy < $best_cost} {incr step} {
                set found 0
                foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                    if {$x < $low || $x > $high} {
                        continue
                    }
                    set cost [expr {abs($x - $target_x) + $dy}]
                    if {$cost >= $best_cost} {
                        continue
                    }
                    set left [expr {$x - $site}]
                    set right [expr {$x + $width + $site}]
                    # Never under a clock wire, which no pass may move
                    set blocked 0
                    foreach span $clocks {
                        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                            set blocked 1
                            break
                        }
                    }
                    if {$blocked} {
                        continue
                    }
                    set clear 1
                    foreach span $spans {
                        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} {
                        set cost [expr {$cost + $wire_penalty}]
                    }
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y]
                        set found $clear
                        if {$clear} {
                            break
                        }
                    }
                }
                if {$found || $start - $step * $site < $low && $start + $step * $site > $high} {
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        error "eco1_place: no free spot of [[ord::get_db_block] dbuToMicrons $width] um"
    }
    return $best
}

proc place_on_fill {cell target_x target_y} {
    global runs rows removed_fillers
    set width [[$cell getMaster] getWidth]
    lassign [free_spot $width $target_x $target_y] x y
    set orient [lindex [dict get $rows $y] 2]
    set right [expr {$x + $width}]

    set row_runs {}
    foreach run [dict get $runs $y] {
        lassign $run x0 x1 fillers
        if {$x < $x0 || $right > $x1} {
            lappend row_runs $run
            continue
        }
        set left_run {}
        set right_run {}
        foreach filler $fillers {
            lassign $filler f0 f1 inst
            if {$f1 <= $x} {
                lappend left_run $filler
            } elseif {$f0 >= $right} {
                lappend right_run $filler
            } else {
                regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
                lappend removed_fillers [$inst getName]
                odb::dbInst_destroy $inst
                if {$f0 < $x} {
                    fill_gap $f0 $x $y $orient $flavour
                }
                if {$f1 > $right} {
                    fill_gap $right $f1 $y $orient $flavour
                }
            }
        }
        # The new fillers stay out of the runs, so that the next cell keeps
        # its distance from this one.
        if {[llength $left_run]} {
            lappend row_runs [list [lindex $left_run 0 0] [lindex $left_run end 1] $left_run]
        }
        if {[llength $right_run]} {
            lappend row_runs [list [lindex $right_run 0 0] [lindex $right_run end 1] $right_run]
        }
    }
    dict set runs $y $row_runs

    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

