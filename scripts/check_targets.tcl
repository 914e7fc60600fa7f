# ==============================================================================
# check_targets.tcl  Floorplan, scan and flavour targets of the placed design
# ==============================================================================
# openroad -exit -no_init scripts/check_targets.tcl
# The placed database is the one that 'make -s placed-odb' names, or
# $CHECK_ODB. The scan-swapped database beside it, which placement starts from,
# gives the starting utilization, or $CHECK_START for a database that was not
# placed in that folder (an ECO's).

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set start_utilization     0.46
set utilization_tolerance 0.01
set notch_width_share     0.35
set notch_height_share    0.40
set macro_min_gap        14.0
set chain_count          16
set chain_spread          0.05
set slvt_share            0.35
set top_signal_layer      M7
set power_layers          {M8 M9}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
if {[info exists ::env(CHECK_ODB)]} {
    set placed_odb $::env(CHECK_ODB)
} elseif {[catch {exec make -s --no-print-directory placed-odb} placed_odb]} {
    puts "TARGETS FAIL: make names no placed database: $placed_odb"
    exit 1
}
set start_odb [file join [file dirname $placed_odb] 3_scan.odb]
if {[info exists ::env(CHECK_START)]} {
    set start_odb $::env(CHECK_START)
}
foreach file [list $placed_odb $start_odb] {
    if {![file exists $file]} {
        puts "TARGETS FAIL: $file is missing"
        exit 1
    }
}
read_db $placed_odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

proc result {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

# Physical-only cells (taps, fill, decap) are no logic and are not counted.
proc is_logic {master} {
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set coordinates {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend coordinates [um [$point getX]] [um [$point getY]]
    }
    return $coordinates
}

proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# The notch's inner corner is the one outline vertex that lies strictly inside
# the bounding box.
set notch_x ""
set notch_y ""
foreach {x y} [polygon_points [$block getDieAreaPolygon]] {
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x eq ""} {
    result notch 0 "the outline is a plain rectangle"
    set notch_x $die_x1
    set notch_y $die_y1
} else {
    set width_share  [expr {($die_x1 - $notch_x) / $die_width}]
    set height_share [expr {($die_y1 - $notch_y) / $die_height}]
    set site_share [expr {0.06 / $die_width}]
    set row_share  [expr {0.27 / $die_height}]
    result notch_size [expr {abs($width_share - $notch_width_share) <= $site_share \
                             && abs($height_share - $notch_height_share) <= $row_share}] \
        [format "%.1f x %.1f um at (%.2f, %.2f), %.1f%% of the width and %.1f%% of the height" \
            [expr {$die_x1 - $notch_x}] [expr {$die_y1 - $notch_y}] $notch_x $notch_y \
            [expr {100 * $width_share}] [expr {100 * $height_share}]]
}

proc in_notch {x0 y0 x1 y1} {
    return [expr {$x1 > $::notch_x + 0.001 && $y1 > $::notch_y + 0.001 \
                  && $x0 < $::die_x1 && $y0 < $::die_y1}]
}

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[in_notch [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]} {
                lappend intruders "[$net getName] strap on [[$wire getTechLayer] getName]"
            }
        }
    }
}
result notch_empty [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] objects inside: [lrange $intruders 0 4]" : "no cell, row or strap inside"}]

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------
# Cells and macros at the start of placement over the notched core.
set core_area 0.0
set corners [polygon_points [$block getCoreAreaPolygon]]
foreach {x0 y0} $corners {x1 y1} [concat [lrange $corners 2 end] [lrange $corners 0 1]] {
    set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set core_area [expr {abs($core_area)}]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_logic $master]} {
        set start_area [expr {$start_area + [area_of $master]}]
    }
}
odb::dbDatabase_destroy $start_db

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_logic $master]} {
        set placed_area [expr {$placed_area + [area_of $master]}]
    }
}
set utilization [expr {$start_area / $core_area}]
result utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% at the start of placement (%.0f of %.0f um2 of core), %.1f%% now" \
        [expr {100 * $utilization}] $start_area $core_area [expr {100 * $placed_area / $core_area}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

# Obstacles for the gap and pin-edge checks: the other macros, the core edges
# and the core's notch corner.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
# The core follows the outline at the margin that it keeps on the west side.
set core_notch_x [expr {$notch_x - ($core_x0 - $die_x0)}]
set core_notch_y [expr {$notch_y - ($core_y0 - $die_y0)}]

# The keep-out around a macro: its own halo, or the narrowest side of a hard
# placement blockage that encloses it.
proc halo_of {inst} {
    set halo [$inst getHalo]
    set width [expr {$halo eq "NULL" ? 0.0 : [um [$halo xMin]]}]
    set box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set outer [$blockage getBBox]
        set margin [tcl::mathfunc::min \
            [expr {[$box xMin] - [$outer xMin]}] [expr {[$box yMin] - [$outer yMin]}] \
            [expr {[$outer xMax] - [$box xMax]}] [expr {[$outer yMax] - [$box yMax]}]]
        if {$margin >= 0} {
            set width [expr {max($width, [um $margin])}]
        }
    }
    return $width
}

# Gap from one side of a macro to the nearest obstacle facing it within the
# span of that side, and the width that halos close off in that gap.
proc clearance {inst side} {
    global macros core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    switch $side {
        W { set gap [expr {$x0 - $core_x0}] }
        E { set gap [expr {($y1 > $core_notch_y ? $core_notch_x : $core_x1) - $x1}] }
        S { set gap [expr {$y0 - $core_y0}] }
        N { set gap [expr {($x1 > $core_notch_x ? $core_notch_y : $core_y1) - $y1}] }
    }
    set closed [halo_of $inst]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        lassign [list [um [$obox xMin]] [um [$obox yMin]] [um [$obox xMax]] [um [$obox yMax]]] ox0 oy0 ox1 oy1
        set distance ""
        switch $side {
            W { if {$oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0} { set distance [expr {$x0 - $ox1}] } }
            E { if {$oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1} { set distance [expr {$ox0 - $x1}] } }
            S { if {$ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} { set distance [expr {$y0 - $oy1}] } }
            N { if {$ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1} { set distance [expr {$oy0 - $y1}] } }
        }
        if {$distance ne "" && $distance < $gap} {
            set gap $distance
            set closed [expr {[halo_of $inst] + [halo_of $other]}]
        }
    }
    return [list $gap $closed]
}

# Sides of the placed macro that carry signal pins.
proc pin_sides {inst} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px0 py0 px1 py1
        set distances [list W [expr {$px0 - $x0}] E [expr {$x1 - $px1}] S [expr {$py0 - $y0}] N [expr {$y1 - $py1}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        if {$nearest ni $sides} {
            lappend sides $nearest
        }
    }
    return $sides
}

set halo_faults {}
set gap_faults {}
set orient_faults {}
set pin_faults {}
foreach inst $macros {
    set name [$inst getName]
    if {[halo_of $inst] <= 0} {
        lappend halo_faults $name
    }

    # A gap is closed by the halos or wide enough for rows with taps.
    foreach side {W E S N} {
        lassign [clearance $inst $side] gap closed
        if {$gap > $closed + 0.01 && $gap < $macro_min_gap} {
            lappend gap_faults [format "%s %s %.2f um" $name $side $gap]
        }
    }

    # Turned macros would put the M4 pins across their tracks.
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend orient_faults "$name [$inst getOrient]"
    }

    foreach side [pin_sides $inst] {
        set gap [lindex [clearance $inst $side] 0]
        if {$gap < $macro_min_gap} {
            lappend pin_faults [format "%s pins %s face %.2f um" $name $side $gap]
        }
    }
}
result macros [expr {[llength $macros] > 0}] "[llength $macros] placed"
result macro_halos [expr {![llength $halo_faults]}] \
    [expr {[llength $halo_faults] ? "no halo: $halo_faults" : "every macro has a halo"}]
result macro_gaps [expr {![llength $gap_faults]}] \
    [expr {[llength $gap_faults] ? $gap_faults : "every gap is closed or at least $macro_min_gap um"}]
result macro_orientation [expr {![llength $orient_faults]}] \
    [expr {[llength $orient_faults] ? $orient_faults : "no macro is turned"}]
result macro_pin_edges [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? $pin_faults : "every pin edge faces $macro_min_gap um of rows or more"}]

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1 notch_x notch_y
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            if {$x0 <= $die_x0 + 0.001} {
                lappend edges west
            } elseif {$y0 <= $die_y0 + 0.001} {
                lappend edges south
            } elseif {$x1 >= $die_x1 - 0.001 && $y1 <= $notch_y + 0.001} {
                lappend edges east
            } elseif {abs($x1 - $notch_x) <= 0.001 && $y0 >= $notch_y - 0.001} {
                lappend edges notch
            } elseif {abs($y1 - $notch_y) <= 0.001 && $x0 >= $notch_x - 0.001} {
                lappend edges notch
            } else {
                lappend edges elsewhere
            }
        }
    }
    return [lsort -unique $edges]
}

set sides {
    in_*      west
    out_*     east
    tod_*     notch
    apb_*     south
    clk       south
    rst_n     south
    pclk      south
    presetn   south
    scan_*    south
}
set pin_faults {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set found [pin_edge $bterm]
    incr placed_pins
    if {$found ne [list $wanted]} {
        lappend pin_faults "$name on [expr {[llength $found] ? $found : {no edge}}], wanted $wanted"
    }
}
result pin_sides [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] of $placed_pins wrong: [lrange $pin_faults 0 4]" \
                                 : "$placed_pins pins on their edges"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# From each scan_in port to the next SI or lockup latch input, then on from
# the flop's QN, until a scan_out port.
source [file join [file dirname [info script]] scan_trace.tcl]

set chain_lengths {}
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set flops 0
    set end ""
    while {$net ne "NULL"} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors after $flops flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "flop"} {
            incr flops
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
        if {$flops > 100000} {
            set end "a loop"
            break
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_faults "scan_in\[$index\] ends at '$end'"
    } else {
        lappend chain_lengths $flops
    }
}
set chain_detail "[llength $chain_lengths] chains"
set chains_ok [expr {[llength $chain_lengths] == $chain_count && ![llength $chain_faults]}]
if {[llength $chain_lengths]} {
    set longest  [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    append chain_detail [format ", %d to %d flops, spread %.1f%%" $shortest $longest [expr {100 * $spread}]]
    set chains_ok [expr {$chains_ok && $spread <= $chain_spread}]
}
if {[llength $chain_faults]} {
    append chain_detail ", [lrange $chain_faults 0 3]"
}
result scan_chains $chains_ok $chain_detail

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signal layers as the flow's routing commands and settings give them, and the
# supply straps of the database.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set settings_faults {}
set routing_settings 0
foreach file [concat [glob -nocomplain flow/*.mk flow/*.tcl] [glob -nocomplain flow/scripts/*.tcl]] {
    set handle [open $file]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[regexp {^\s*#} $line]} continue
        set layers {}
        if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
            lappend layers $high
        }
        if {[regexp {set_routing_layers.*-clock\s+(\S+)-(\S+)} $line -> low high]} {
            lappend layers $high
        }
        if {[regexp {MAX_(?:CLK_)?ROUTING_LAYER\s*\??=\s*(\S+)} $line -> high]} {
            lappend layers $high
        }
        foreach layer $layers {
            incr routing_settings
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level > $top_level} {
                lappend settings_faults "$file:$line_number routes on $layer"
            }
        }
    }
    close $handle
}
set signal_pins_high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend signal_pins_high [$bterm getName]
            }
        }
    }
}
result signal_layers [expr {$routing_settings > 0 && ![llength $settings_faults] && ![llength $signal_pins_high]}] \
    [expr {$routing_settings == 0 ? "no routing layer setting found in flow/" : \
           [llength $settings_faults] || [llength $signal_pins_high] ? "[concat $settings_faults $signal_pins_high]" : \
           "$routing_settings settings, none above $top_signal_layer"}]

set strap_faults {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend strap_faults "no net $net_name"
        continue
    }
    foreach layer $power_layers {
        set found 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend strap_faults "$net_name has no strap on $layer"
        }
    }
}
result power_layers [expr {![llength $strap_faults]}] \
    [expr {[llength $strap_faults] ? $strap_faults : "VDD and VSS strapped on [join $power_layers { and }]"}]

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result slvt_share [expr {$cells > 0 && $share <= $slvt_share}] \
    [format "%d of %d cells SLVT, %.1f%%" $slvt $cells [expr {100 * $share}]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "TARGETS FAIL: $failures targets missed on $placed_odb"
    exit 1
}
puts "TARGETS PASS: $placed_odb"
