# ==============================================================================
# vt_swap.tcl  Timing repair by threshold-voltage swaps on a routed database
# ==============================================================================
# The kit's RVT, LVT and SLVT views of a cell share one layout apart from the
# implant layers, so a swap of flavour moves no pin and leaves every wire as
# it was routed. A swap is kept only where it mends the miss that it was
# tried for and leaves every other check no worse; otherwise it is undone.
# Cells that drive a clock net are never swapped, so the trees keep their
# delays. For the ECO stage's repair round, which legalizes and routes again
# what it changes, an output port over its slew limit may also get a
# stronger driver. The procedures need clock_nets.tcl.

# Flavour one step faster or slower, or "" at the end of the range
proc vt_step {master_name direction} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
        return ""
    }
    set steps [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}]
    set next [dict get $steps $flavour]
    if {$next eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
        return ""
    }
    return ${base}_ASAP7_75t_$next
}

# The state that a swap must not make worse: setup and hold WNS over all
# corners and the number of slew and capacitance violations. A swap changes
# no fanout.
proc vt_state {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                 [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                 [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# True when the state after a swap is no worse than before it in the checks
# that the swap was not meant to mend, where "no worse" allows 0.05 ps of
# numerical noise and counts a check already met with margin as no worse as
# long as it stays met with that margin.
proc vt_no_worse {before after margin} {
    lassign $before setup0 hold0 limits0
    lassign $after  setup1 hold1 limits1
    foreach {was now} [list $setup0 $setup1 $hold0 $hold1] {
        if {$now < min($was, $margin) - 0.05} {
            return 0
        }
    }
    return [expr {$limits1 <= $limits0}]
}

# Instances that drive a clock net
proc vt_clock_drivers {} {
    set classes [clock_net_classes]
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach net [output_nets $inst] {
            if {[dict exists $classes [$net getName]]} {
                dict set drivers [$inst getName] 1
            }
        }
    }
    return $drivers
}

proc vt_swap_inst {name master} {
    replace_cell $name [lindex [get_lib_cells */$master] 0]
}

# Worst slew at a pin or port over both edges, in ps. The slew_max
# property of an output port reads its falling slew alone: out_data[13] on
# trial 30a's database read 111.1 ps where the rising slew, which the limit
# check takes, was 140.9 ps. Both edges are therefore read.
proc worst_slew {object} {
    return [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
}

# Pins and ports over their slew limit, as a flat list of name and limit,
# read from the limit check's report. A line that the pattern does not read,
# or a count that differs from the check's own, stops the stage.
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} [string trim $line] \
                 -> pin limit slew slack]} {
            lappend pins $pin $limit
        } elseif {[regexp {VIOLATED} $line]} {
            error "vt_swap: slew report line not read: $line"
        }
    }
    if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
        error "vt_swap: [expr {[llength $pins] / 2}] slew lines read for [sta::max_slew_violation_count] violations"
    }
    return $pins
}

# The timing object of a name in the slew report and the driver pin of its
# net, or "" where the net has no single driver. The report names an output
# port by the port's name, which get_pins does not find, so each name is
# resolved as a pin or a port, and a port's net is taken from its terminal.
proc slew_driver {pin} {
    set object [sta::get_port_pin_error "slew pin" $pin]
    set bterm [[ord::get_db_block] findBTerm $pin]
    if {$bterm ne "NULL"} {
        set net [get_nets [[$bterm getNet] getName]]
    } else {
        set net [get_nets -of_objects $object]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return [list $object ""]
    }
    return [list $object $driver]
}

# Slew: each pin over the limit (less the margin, in ps) gets its driver made
# faster one flavour at a time. Returns the list of pins left over. A
# driver's database instance is taken from its timing object, since a flop's
# timing name lacks the escapes of its database name.
proc vt_swap_slews {margin} {
    set clock_drivers [vt_clock_drivers]
    set left {}
    foreach {pin limit} [slew_violators] {
        lassign [slew_driver $pin] object driver
        if {$driver eq ""} {
            lappend left $pin
            continue
        }
        set cell [get_cells -of_objects $driver]
        set inst [get_full_name $cell]
        set db_inst [sta::sta_to_db_inst $cell]
        if {[dict exists $clock_drivers [$db_inst getName]]} {
            lappend left $pin
            continue
        }
        while {[worst_slew $object] > $limit - $margin} {
            set master [[$db_inst getMaster] getName]
            set next [vt_step $master faster]
            if {$next eq ""} {
                break
            }
            set before [vt_state]
            vt_swap_inst $inst $next
            lassign [vt_state] setup hold limits
            lassign $before setup0 hold0 limits0
            if {$hold < min($hold0, 0.0) - 0.05} {
                vt_swap_inst $inst $master
                break
            }
            puts "vt_swap: $inst $master -> $next for the slew at $pin"
        }
        if {[worst_slew $object] > $limit} {
            lappend left $pin
        }
    }
    return $left
}

# Buffers or inverters of the kit in one flavour, weakest first, by the
# drive in their names (x4 before x4f before x5), with the cells of the
# don't-use list left out
proc drive_sizes {family flavour} {
    global dont_use_cells
    set sizes {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_$flavour\$" $name -> drive fast]} {
            continue
        }
        set banned 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {!$banned} {
            lappend sizes [list $drive [expr {$fast eq "f"}] $name]
        }
    }
    # lsort is stable, so the second sort keeps x4 before x4f.
    set order {}
    foreach size [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique -index 2 $sizes]]] {
        lappend order [lindex $size 2]
    }
    return $order
}

# The next stronger buffer or inverter in the flavour of a master, or "" at
# the end of the range or for any other cell
proc drive_step {master_name} {
    if {![regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(R|L|SL)$} $master_name -> family flavour]} {
        return ""
    }
    set sizes [drive_sizes $family $flavour]
    set index [lsearch -exact $sizes $master_name]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]
}

# Output ports over their slew limit: the driver, a buffer or an inverter,
# is made one size stronger at a time, in its own flavour, until the port's
# slew on the session's parasitics lies within margin percent of the limit.
# repair_design sizes a driver toward the kit's target slew and does not hold
# a port to its limit: on trial 30a it left out_data[13] at 85 ps against
# 75 ps on placement estimates and counted nothing left. The resized cells
# need legalizing and their nets a new route. Returns the ports still over
# the limit.
proc step_up_port_drivers {margin} {
    set clock_drivers [vt_clock_drivers]
    set block [ord::get_db_block]
    set left {}
    foreach {pin limit} [slew_violators] {
        if {[$block findBTerm $pin] eq "NULL"} {
            continue
        }
        lassign [slew_driver $pin] object driver
        if {$driver eq ""} {
            lappend left $pin
            continue
        }
        set cell [get_cells -of_objects $driver]
        set db_inst [sta::sta_to_db_inst $cell]
        if {[dict exists $clock_drivers [$db_inst getName]]} {
            lappend left $pin
            continue
        }
        set target [expr {$limit * (1.0 - $margin / 100.0)}]
        while {[worst_slew $object] > $target} {
            set master [[$db_inst getMaster] getName]
            set next [drive_step $master]
            if {$next eq ""} {
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
            puts [format "eco: %s %s -> %s for the slew at %s, now %.1f ps" \
                      [get_full_name $cell] $master $next $pin [worst_slew $object]]
        }
        if {[worst_slew $object] > $limit} {
            lappend left $pin
        }
    }
    return $left
}

# Setup (side max, faster cells) or hold (side min, slower cells): every
# endpoint with less slack than the margin has the cells of its worst path
# swapped one at a time, largest stage delay first, each swap kept only if
# the endpoint gains and nothing else gets worse. Returns the number of
# endpoints still short of zero slack.
proc vt_swap_paths {side margin} {
    set clock_drivers [vt_clock_drivers]
    set direction [expr {$side eq "max" ? "faster" : "slower"}]
    set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
    set tried [dict create]
    # A swap, kept or undone, leaves the other paths of the list stale:
    # reading one of them then stops the session (an assertion in OpenSTA,
    # run 18's ECO). So a pass ends at the first path that had a swap tried,
    # and the next pass asks for the paths again; the cells tried are not
    # tried again.
    for {set pass 0} {$pass < 200} {incr pass} {
        set paths [find_timing_paths -path_delay $side -slack_max $margin \
                       -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            return 0
        }
        set attempted 0
        foreach path $paths {
            set end_pin [get_full_name [get_property $path endpoint]]
            # Cells of the path with their stage delays
            set stages {}
            set last_arrival ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output" &&
                    [llength [set cell [get_cells -quiet -of_objects $pin]]]} {
                    set db_inst [sta::sta_to_db_inst $cell]
                    if {$last_arrival ne "" && ![dict exists $clock_drivers [$db_inst getName]]} {
                        lappend stages [list [get_full_name $cell] \
                                            [expr {$arrival - $last_arrival}] $db_inst]
                    }
                }
                set last_arrival $arrival
            }
            foreach stage [lsort -real -decreasing -index 1 $stages] {
                set inst [lindex $stage 0]
                set slack [get_property [get_pins $end_pin] $property]
                if {$slack >= $margin} {
                    break
                }
                if {[dict exists $tried $inst,$side]} {
                    continue
                }
                dict set tried $inst,$side 1
                set db_inst [lindex $stage 2]
                set master [[$db_inst getMaster] getName]
                set next [vt_step $master $direction]
                if {$next eq ""} {
                    continue
                }
                set attempted 1
                set before [vt_state]
                vt_swap_inst $inst $next
                set after [vt_state]
                set new_slack [get_property [get_pins $end_pin] $property]
                set ok [vt_no_worse $before $after $margin]
                # The side being mended may only get better at its worst
                set index [expr {$side eq "max" ? 0 : 1}]
                if {$ok && $new_slack > $slack + 0.1 &&
                    [lindex $after $index] >= min([lindex $before $index], $margin) - 0.05} {
                    puts [format "vt_swap: %s %s -> %s, %s slack at %s %.1f -> %.1f ps" \
                              $inst $master $next [expr {$side eq "max" ? "setup" : "hold"}] \
                              $end_pin $slack $new_slack]
                    dict unset tried $inst,$side
                } else {
                    vt_swap_inst $inst $master
                }
            }
            if {$attempted} {
                break
            }
        }
        if {!$attempted} {
            break
        }
    }
    set short 0
    foreach path [find_timing_paths -path_delay $side -slack_max 0 \
                      -group_path_count 500 -endpoint_path_count 1] {
        incr short
    }
    return $short
}

# Largest distance of a port register's clock arrival from their mean, in
# ps, with the register that has it
proc vt_port_skew {registers} {
    set total 0.0
    foreach name $registers {
        set arrival($name) [get_property [get_pins $name/CLK] arrival_max_rise]
        set total [expr {$total + $arrival($name)}]
    }
    set mean [expr {$total / [llength $registers]}]
    set worst 0.0
    set worst_name ""
    foreach name $registers {
        set distance [expr {abs($arrival($name) - $mean)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
    }
    return [list $worst $worst_name [expr {$arrival($worst_name) > $mean}]]
}

# Port skew: while the latest port register lies further than the target
# from the mean, the next tree buffer up its clock path is made one flavour
# faster, and each swap is kept only if the largest distance shrinks and
# nothing else gets worse. Returns the largest distance left, in ps.
proc vt_swap_port_skew {registers target} {
    set block [ord::get_db_block]
    set tried [dict create]
    while {1} {
        lassign [vt_port_skew $registers] worst name late
        if {$worst <= $target || !$late} {
            return $worst
        }
        set chosen ""
        set net [[[$block findInst $name] findITerm CLK] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            set master [[$inst getMaster] getName]
            if {[tree_cell [$inst getMaster]] && ![dict exists $tried [$inst getName]] &&
                [vt_step $master faster] ne ""} {
                set chosen $inst
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        if {$chosen eq ""} {
            return $worst
        }
        dict set tried [$chosen getName] 1
        set master [[$chosen getMaster] getName]
        set next [vt_step $master faster]
        set before [vt_state]
        vt_swap_inst [$chosen getName] $next
        set after [vt_state]
        set now [lindex [vt_port_skew $registers] 0]
        if {$now < $worst - 0.2 && [vt_no_worse $before $after 2.0]} {
            puts [format "vt_swap: %s %s -> %s, port skew %.1f -> %.1f ps at %s" \
                      [$chosen getName] $master $next $worst $now $name]
        } else {
            vt_swap_inst [$chosen getName] $master
        }
    }
}
