# ==============================================================================
# eco1_route.tcl  Detailed route of the ECO's changed nets alone
# ==============================================================================
# Every net that the ECO did not change keeps its wire as a FIXED wire, which
# the detailed router neither rips up nor rewrites, and against which it
# checks every rule. The changed nets, listed by the edit stage, are routed
# on their new guides.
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

set changed [dict create]
set stream [open $eco_dir/${input}_nets.txt]
while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1_route: changed net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco1_route: changed net $name still has a wire"
    }
    dict set changed $name $net
}
close $stream

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
set clock_before [clock_wire_shapes]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[set_wire_type $net FIXED]} {
        lappend held $net
    }
}
puts "eco1_route: [llength $held] nets held as FIXED wires, [dict size $changed] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc      $eco_dir/${output}_drc.rpt \
    -or_seed         42 \
    -droute_end_iter 64 \
    -verbose         1
set violations [detailed_route_num_drvs]

foreach net $held {
    set_wire_type $net ROUTED
}
lassign [clock_wire_changes $clock_before [clock_wire_shapes]] changed_nets changed_pieces
puts "eco1_route: $violations violations, $changed_nets clock nets changed ($changed_pieces shapes)"
write_db $eco_dir/$output.odb
check_antennas -report_file $eco_dir/${output}_antennas.rpt
if {![design_is_routed]} {
    error "eco1_route: the design has unrouted nets"
}
if {$violations} {
    error "eco1_route: $violations routing violations are left"
}
