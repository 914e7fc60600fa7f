# ==============================================================================
# eco1_edit.tcl  Revision 1.2 netlist change, placement and global route
# ==============================================================================
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set_back_rc
set_routing_layers -signal M2-M7 -clock M6-M7

# The clock nets are found from the functional SDC's clocks.
set ::clock_tree_built 1
read_mode func

# The global router follows every netlist change from here on.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
set new_cells {}
set anchor [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1_edit: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1_edit: $inst_name/$pin is not connected"
    }
    return $net
}

# The cell that drives a net, checked against the master expected
proc driver_cell {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $pattern [[$inst getMaster] getName]]} {
                error "eco1_edit: [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
            }
            return $inst
        }
    }
    error "eco1_edit: [$net getName] has no driving cell"
}

# A new cell: name, master, then pin and net pairs. A net given as a name
# that does not exist yet is created. The output net is returned.
proc add_cell {name master args} {
    global block db new_cells
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco1_edit: cell $name of $master was not created"
    }
    set output NULL
    foreach {pin net} $args {
        if {![string match *_p_odb__dbNet $net]} {
            set name_of_net $net
            set net [$block findNet $name_of_net]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name_of_net]
            }
        }
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1_edit: $master has no pin $pin"
        }
        $iterm connect $net
        if {[$iterm isOutputSignal]} {
            set output $net
        }
    }
    lappend new_cells $cell
    return $output
}

# Moves a flop's D pin from its old net to a new one
proc move_pin {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Signals of release 1.1
# ------------------------------------------------------------------------------
# Every flop has only QN, so its output net holds the inverted value.
set valid_n [pin_net {u_apb.acc_valid$_SDFF_PN0_} QN]
set write_n [pin_net {u_apb.acc_write$_DFF_P_} QN]
set capture_n [pin_net {u_regs.capture$_SDFF_PN0_} QN]
for {set bit 0} {$bit < 12} {incr bit} {
    set address_n($bit) [pin_net "u_apb.acc_addr\\\[$bit\\\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set wdata_n($bit) [pin_net "u_apb.acc_wdata\\\[$bit\\\]\$_DFF_P_" QN]
    set rdata_next($bit) [pin_net "u_regs.acc_rdata\\\[$bit\\\]\$_SDFF_PN0_" D]
}

# acc_err's next state is NOR2(reset, OA33(A1, A2, A3, B1, B2, B3)), in which
# acc_valid enters only through B3. With acc_valid low, the RTL's next state
# is the wait-limit error alone, so A1 | A2 | A3 is low exactly when the wait
# limit ends an access. The NOR2's first input is the core reset, active high,
# as the register file's flops read it.
set error_next [pin_net {u_regs.acc_err$_SDFF_PN0_} D]
set error_nor  [driver_cell $error_next NOR2*]
set reset      [[$error_nor findITerm A] getNet]
set error_or   [driver_cell [[$error_nor findITerm B] getNet] OA33*]
foreach pin {A1 A2 A3} {
    set limit_term($pin) [[$error_or findITerm $pin] getNet]
}
set valid_buffer [driver_cell [[$error_or findITerm B3] getNet] BUF*]
if {[[$valid_buffer findITerm A] getNet] ne $valid_n} {
    error "eco1_edit: B3 of [$error_or getName] is not acc_valid"
}
driver_cell $reset BUF*

# ------------------------------------------------------------------------------
# Register file: EVENT_EN at 0x010 and ID 0x4754_0101
# ------------------------------------------------------------------------------
# Address decode
add_cell eco1_regs_decode_high AND4x1_ASAP7_75t_R A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) Y eco1_decode_high
add_cell eco1_regs_decode_mid  AND4x1_ASAP7_75t_R A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(3) Y eco1_decode_mid
add_cell eco1_regs_decode_low  AND3x1_ASAP7_75t_R A $address_n(2) B $address_n(1) C $address_n(0) Y eco1_decode_low
add_cell eco1_regs_address4    INVx1_ASAP7_75t_R  A $address_n(4) Y eco1_address4
add_cell eco1_regs_hit_id      AND4x1_ASAP7_75t_R A eco1_decode_high B eco1_decode_mid C eco1_decode_low D $address_n(4) Y eco1_hit_id
add_cell eco1_regs_hit_event   AND4x2_ASAP7_75t_R A eco1_decode_high B eco1_decode_mid C eco1_decode_low D eco1_address4 Y eco1_hit_event

# Write enable, both polarities for the hold muxes
add_cell eco1_regs_valid_write   NOR2x1_ASAP7_75t_R  A $valid_n B $write_n Y eco1_valid_write
dict set anchor [find_inst eco1_regs_valid_write] [find_inst {u_apb.acc_valid$_SDFF_PN0_}]
add_cell eco1_regs_write_event   AND2x2_ASAP7_75t_R  A eco1_hit_event B eco1_valid_write Y eco1_write_event
add_cell eco1_regs_write_event_n NAND2x2_ASAP7_75t_R A eco1_hit_event B eco1_valid_write Y eco1_write_event_n

# Enable flops, set by the core reset. Each flop's QN feeds its hold mux.
set flop_names {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop "u_regs.event_en\\\[$bit\\\]\$_SDFFE_PN1P_"
    lappend flop_names $flop
    add_cell eco1_regs_event_hold_$bit AOI22x1_ASAP7_75t_R \
        A1 eco1_write_event A2 $wdata_n($bit) B1 eco1_write_event_n B2 eco1_event_en_n_$bit Y eco1_event_hold_$bit
    add_cell eco1_regs_event_set_$bit OR2x2_ASAP7_75t_R A $reset B eco1_event_hold_$bit Y eco1_event_next_$bit
    add_cell $flop SDFHx3_ASAP7_75t_L D eco1_event_next_$bit QN eco1_event_en_n_$bit
}

# Read data. A read of 0x010 in the old netlist gives zero with an error, and
# capture and reset win over it in the RTL, so each new term is ORed in.
add_cell eco1_regs_valid_live  NOR2x1_ASAP7_75t_R  A $reset B $valid_n Y eco1_valid_live
dict set anchor [find_inst eco1_regs_valid_live] [find_inst {u_apb.acc_valid$_SDFF_PN0_}]
add_cell eco1_regs_read_base   AND3x1_ASAP7_75t_R  A eco1_valid_live B $capture_n C $write_n Y eco1_read_base
add_cell eco1_regs_read_event  NAND2x2_ASAP7_75t_R A eco1_read_base B eco1_hit_event Y eco1_read_event_n
add_cell eco1_regs_read_id     AND2x2_ASAP7_75t_R  A eco1_read_base B eco1_hit_id Y eco1_read_id
for {set bit 0} {$bit < 4} {incr bit} {
    add_cell eco1_regs_read_bit_$bit NOR2x1_ASAP7_75t_R A eco1_read_event_n B eco1_event_en_n_$bit Y eco1_read_bit_$bit
    set flop "u_regs.acc_rdata\\\[$bit\\\]\$_SDFF_PN0_"
    if {$bit == 0} {
        set next [add_cell eco1_regs_rdata_$bit OR3x1_ASAP7_75t_R \
            A $rdata_next($bit) B eco1_read_bit_$bit C eco1_read_id Y eco1_rdata_next_$bit]
    } else {
        set next [add_cell eco1_regs_rdata_$bit OR2x2_ASAP7_75t_R \
            A $rdata_next($bit) B eco1_read_bit_$bit Y eco1_rdata_next_$bit]
    }
    move_pin $flop D $next
}

# Error: an access to 0x010 ends without one, unless the wait limit ends it
add_cell eco1_regs_limit_clear OR3x1_ASAP7_75t_R   A $limit_term(A1) B $limit_term(A2) C $limit_term(A3) Y eco1_limit_clear
add_cell eco1_regs_valid       INVx1_ASAP7_75t_R   A $valid_n Y eco1_valid
dict set anchor [find_inst eco1_regs_valid] [find_inst {u_apb.acc_valid$_SDFF_PN0_}]
add_cell eco1_regs_error_keep  NAND3x1_ASAP7_75t_R A eco1_hit_event B eco1_valid C eco1_limit_clear Y eco1_error_keep
set next [add_cell eco1_regs_error AND2x2_ASAP7_75t_R A $error_next B eco1_error_keep Y eco1_error_next]
move_pin {u_regs.acc_err$_SDFF_PN0_} D $next

# Enable lines to the parser: an inverter beside each flop drives the run
# north, and a buffer at the parser drives the twelve mux inputs.
for {set bit 0} {$bit < 4} {incr bit} {
    add_cell eco1_regs_event_drive_$bit INVx3_ASAP7_75t_R A eco1_event_en_n_$bit Y eco1_event_en_line_$bit
    dict set anchor [find_inst eco1_regs_event_drive_$bit] [find_inst "u_regs.event_en\\\[$bit\\\]\$_SDFFE_PN1P_"]
    add_cell eco1_parser_event_drive_$bit BUFx4_ASAP7_75t_R A eco1_event_en_line_$bit Y eco1_event_en_$bit
}

# ------------------------------------------------------------------------------
# Parser: EVENT_EN at the D inputs of s5_kind
# ------------------------------------------------------------------------------
# The enable bit is selected by the low two bits of messageType, in the
# window bits that the event decode reads for each kind.
set kind_selects {
    0 {u_context.s4_window_front 137 136}
    1 {u_context.s4_window_front 105 104}
    2 {u_context.s4_window_front 73 72}
    3 {u_parser.s4_data 169 168}
    4 {u_parser.s4_data 137 136}
    5 {u_parser.s4_data 105 104}
}
dict for {kind select} $kind_selects {
    lassign $select register high low
    set high_n [pin_net "$register\\\[$high\\\]\$_DFF_P_" QN]
    set low_n  [pin_net "$register\\\[$low\\\]\$_DFF_P_" QN]
    set kind_net [$block findNet "u_parser.kind\\\[$kind\\\]"]
    if {$kind_net eq "NULL"} {
        error "eco1_edit: no net u_parser.kind\[$kind\]"
    }

    # Each select flop drives one inverter beside it, and a second inverter
    # at the muxes gives the other polarity. The flops lie up to 30 um from
    # the muxes, too far for their own QN.
    add_cell eco1_parser_select_low_$kind      INVx3_ASAP7_75t_R A $low_n Y eco1_select_low_$kind
    add_cell eco1_parser_select_low_n_$kind    INVx2_ASAP7_75t_R A eco1_select_low_$kind Y eco1_select_low_n_$kind
    add_cell eco1_parser_select_high_$kind     INVx3_ASAP7_75t_R A $high_n Y eco1_select_high_$kind
    add_cell eco1_parser_select_high_n_$kind   INVx2_ASAP7_75t_R A eco1_select_high_$kind Y eco1_select_high_n_$kind
    dict set anchor [find_inst eco1_parser_select_low_$kind] [find_inst "$register\\\[$low\\\]\$_DFF_P_"]
    dict set anchor [find_inst eco1_parser_select_high_$kind] [find_inst "$register\\\[$high\\\]\$_DFF_P_"]
    add_cell eco1_parser_enable_01_$kind AO22x2_ASAP7_75t_R \
        A1 eco1_select_low_n_$kind A2 eco1_event_en_0 B1 eco1_select_low_$kind B2 eco1_event_en_1 Y eco1_enable_01_$kind
    add_cell eco1_parser_enable_23_$kind AO22x2_ASAP7_75t_R \
        A1 eco1_select_low_n_$kind A2 eco1_event_en_2 B1 eco1_select_low_$kind B2 eco1_event_en_3 Y eco1_enable_23_$kind
    set next [add_cell eco1_parser_kind_$kind AO33x2_ASAP7_75t_R \
        A1 $kind_net A2 eco1_select_high_n_$kind A3 eco1_enable_01_$kind \
        B1 $kind_net B2 eco1_select_high_$kind B3 eco1_enable_23_$kind Y eco1_kind_next_$kind]
    # The gate sits beside the driver of the kind's decode, which now feeds
    # two of its pins in place of one flop.
    dict set anchor [find_inst eco1_parser_kind_$kind] [driver_cell $kind_net *]
    move_pin "u_parser.s5_kind\\\[$kind\\\]\$_DFF_P_" D $next
}

# ------------------------------------------------------------------------------
# Placement on free sites
# ------------------------------------------------------------------------------
source flow/scripts/eco1_place.tcl
fill_sites_init

# Targets: the mean of the pins on each cell's nets, the cells of release 1.1
# at their places and the new ones at their own targets, over a few rounds.
# Nets of more than 16 pins (the reset) do not pull.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set target [dict create]
# A cell anchored to another sits at that cell's place or target.
for {set round 0} {$round < 6} {incr round} {
    foreach cell $new_cells {
        if {[dict exists $anchor $cell]} {
            set inst [dict get $anchor $cell]
            if {[dict exists $target $inst]} {
                dict set target $cell [dict get $target $inst]
            } elseif {[$inst isPlaced]} {
                dict set target $cell [cell_centre $inst]
            }
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} {
                    continue
                }
                if {[dict exists $target $inst]} {
                    lassign [dict get $target $inst] x y
                } elseif {[$inst isPlaced]} {
                    lassign [cell_centre $inst] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set target $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach cell $new_cells {
    if {![dict exists $target $cell]} {
        error "eco1_edit: [$cell getName] has no placed neighbour"
    }
    lassign [dict get $target $cell] x y
    place_on_fill $cell $x [expr {$y - $row_height / 2}]
}

# ------------------------------------------------------------------------------
# Clock and scan of the enable flops
# ------------------------------------------------------------------------------

# The four flops take the leaf of the register file's gated clock whose
# buffer is nearest to their mean place, so that one leaf net changes.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_*leaf_u_regs.gclk [$net getName]]} {
        lappend leaves $net
    }
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}
set flops {}
set flops_x 0
set flops_y 0
foreach name $flop_names {
    set flop [find_inst $name]
    lappend flops $flop
    lassign [cell_centre $flop] x y
    incr flops_x [expr {$x / 4}]
    incr flops_y [expr {$y / 4}]
}
set best_distance inf
foreach leaf $leaves {
    lassign [cell_centre [leaf_driver $leaf]] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
    }
}
foreach flop $flops {
    [$flop findITerm CLK] connect $best_leaf
}
puts "eco1_edit: enable flops on [$best_leaf getName]"

# The four flops enter a chain between two register-file flops, which are
# clk flops past any lockup latch, next to the new flops. The shift enable
# is that of the flop that they go ahead of.
proc scan_source {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
}
lassign [cell_centre [lindex $flops 0]] first_x first_y
set best_distance inf
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || [lsearch -exact $flops $inst] >= 0 ||
        ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq "NULL" || ![string match u_regs.* [$source getName]] ||
        ![string match SDFH* [[$source getMaster] getName]]} {
        continue
    }
    lassign [cell_centre $inst] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set next_flop $inst
        set previous_flop $source
    }
}
set chain_net [[$next_flop findITerm SI] getNet]
set enable_net [[$next_flop findITerm SE] getNet]
[$next_flop findITerm SI] disconnect
foreach flop $flops {
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect $enable_net
    set chain_net [[$flop findITerm QN] getNet]
}
[$next_flop findITerm SI] connect $chain_net
puts "eco1_edit: enable flops stitched between [$previous_flop getName] and [$next_flop getName]"

# ------------------------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------------------------
set changed {}
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [list [[$next_flop findITerm SI] getNet]] {
    dict set changed [$net getName] $net
}
set rerouted 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/1_edit_congestion.rpt
puts "eco1_edit: [lower_leaf_guides] leaf guide pieces moved from M6 and M7 to M4 and M5"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# New cells and fillers join VDD and VSS by the block's own global connection
# rules, which the grid stage stored. Without this the sign-off command's
# grid check found the 378 supply pins of the 87 cells and 102 fillers of
# run 26a on no net.
global_connect
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supply]} {
    error "eco1_edit: [llength $open_supply] supply pins on no net: [lrange $open_supply 0 9]"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set stream [open $eco_dir/1_edit_cells.txt w]
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts $stream [format "%-40s %-22s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream
set stream [open $eco_dir/1_edit_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
set stream [open $eco_dir/1_edit_fillers.txt w]
puts $stream [join $removed_fillers \n]
close $stream
puts "eco1_edit: [llength $new_cells] cells added, [llength $removed_fillers] fillers removed, [dict size $changed] nets changed, $rerouted of them had wires"
write_db $eco_dir/1_edit.odb
