# ==============================================================================
# eco1_route.tcl  Detailed route of the ECO's changed nets alone
# ==============================================================================
# Every net that the ECO did not change keeps its wire as a FIXED wire, which
# the detailed router neither rips up nor rewrites, and against which it
# checks every rule. The changed nets, listed by the edit stage, are routed
# on their new guides. The stage runs in two sessions (ECO_ROUTE_PASS 1 and
# 2), because a second detailed_route in one session kept the first one's
# nets: nets whose wires were removed between the two calls were neither
# routed nor seen as missing.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_wires.tcl

set eco_dir $::env(ECO_DIR)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
read_db $eco_dir/$input.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
set ::clock_tree_built 1
read_mode func

set pass $::env(ECO_ROUTE_PASS)
set changed [dict create]
set stream [open $eco_dir/$::env(ECO_NETS)]
while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1_route: changed net $name is not in the design"
    }
    if {$pass == 1 && [$net getWire] ne "NULL"} {
        error "eco1_route: changed net $name still has a wire"
    }
    dict set changed $name $net
}
close $stream

# ------------------------------------------------------------------------------
# Held wires and route
# ------------------------------------------------------------------------------
# A pass holds every unchanged net as a FIXED wire and routes the rest. A
# violation that the first pass leaves between a changed net and a held
# signal net releases that held net: its wire is removed, and the second
# pass routes it again on its guides with the changed nets. Clock nets are
# never released.
set classes [clock_net_classes]
set clock_before [clock_wire_shapes]

proc route_pass {pass end_iter} {
    global block changed eco_dir output
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
            continue
        }
        if {[set_wire_type $net FIXED]} {
            lappend held $net
        }
    }
    puts "eco1_route: pass $pass, [llength $held] nets held as FIXED wires, [dict size $changed] nets routed"
    detailed_route \
        -output_drc      $eco_dir/${output}_drc_$pass.rpt \
        -or_seed         42 \
        -droute_end_iter $end_iter \
        -verbose         1
    foreach net $held {
        set_wire_type $net ROUTED
    }
    return [detailed_route_num_drvs]
}

# Nets named in the violations of a router report
proc violation_nets {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set names {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

# The second pass releases the held signal nets named in the first pass's
# violations, and routes only if the first pass left any. It ends after 24
# iterations: run 25c's second pass was clean after two, and run 25d's,
# whose violations were against clock nets, still held them after eleven,
# where the later iterations only repeated the same two.
set released {}
if {$pass == 1} {
    set violations [route_pass 1 $::env(ECO_ROUTE_ITERATIONS)]
} else {
    set violations [llength [regexp -all -inline -line {^violation type:} \
        [read [set stream [open $eco_dir/$::env(ECO_FIRST_DRC)]]]]]
    close $stream
    puts "eco1_route: the first pass left $violations violations"
    if {$violations} {
        foreach name [violation_nets $eco_dir/$::env(ECO_FIRST_DRC)] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [dict exists $changed $name] || [dict exists $classes $name] || [$net isSpecial]} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set changed $name $net
            lappend released $name
        }
        puts "eco1_route: [llength $released] held signal nets released: $released"
        set violations [route_pass 2 24]
    }
}
puts "eco1_route: pass $pass left $violations violations"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
lassign [clock_wire_changes $clock_before [clock_wire_shapes]] changed_nets changed_pieces
puts "eco1_route: $violations violations, $changed_nets clock nets changed by this pass ($changed_pieces shapes)"
write_db $eco_dir/$output.odb
if {$pass == 1} {
    exit 0
}

# Clock wires against release 1.1, read into a database of its own: every
# trunk net must keep its wire shape for shape. The walk repeats that of
# clock_wire_shapes for another block, because clock_nets.tcl is an input of
# release 1.1's stages and stays as it is.
proc start_wire_shapes {file names} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $file
    set block [[$start getChip] getBlock]
    set shapes [dict create]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach name $names {
        set net [$block findNet $name]
        set list {}
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set walk [odb::dbWirePathItr]
            $walk begin [$net getWire]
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
    odb::dbDatabase_destroy $start
    return $shapes
}
set now [clock_wire_shapes]
set then [start_wire_shapes $::env(ECO_START) [dict keys $now]]
set changed_clock {}
foreach class {trunk leaf} {
    set nets {}
    dict for {name kind} $classes {
        if {$kind eq $class && [dict get $now $name] ne [dict get $then $name]} {
            lappend nets $name
        }
    }
    dict set changed_clock $class $nets
    puts "eco1_route: [llength $nets] $class nets changed against release 1.1: $nets"
}
set stream [open $eco_dir/${output}_released.txt w]
puts $stream [join $released \n]
close $stream
check_antennas -report_file $eco_dir/${output}_antennas.rpt
if {![design_is_routed]} {
    error "eco1_route: the design has unrouted nets"
}
if {$violations} {
    error "eco1_route: $violations routing violations are left"
}
if {[llength [dict get $changed_clock trunk]]} {
    error "eco1_route: the route changed trunk nets"
}
