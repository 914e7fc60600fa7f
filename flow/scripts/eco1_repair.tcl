# ==============================================================================
# eco1_repair.tcl  Extracted timing of the ECO and flavour-swap repair
# ==============================================================================
# The repair may only swap the flavour of a cell, which moves no pin and no
# wire. The release round's repair_timing and detailed_placement can remove
# or move cells of release 1.1, so they do not run here. A miss that swaps
# cannot mend stops the stage with its report.
#
# Each mode is judged in a session of its own (ECO_MODE func or scan_shift),
# on the SPEF of the routed database (ECO_SPEF). In scan shift mode the case
# on scan_en is lifted, as in the release's shift-mode hold repair, so that
# the shift paths behind every clock gate, the new flops' SI pins among
# them, are timed at the 10 ns shift period, and only hold is repaired. With
# ECO_SWAP=0 the session only checks.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/vt_swap.tcl

set eco_dir $::env(ECO_DIR)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
read_db $eco_dir/$input.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
set_back_rc

set mode $::env(ECO_MODE)
set swap [expr {[info exists ::env(ECO_SWAP)] ? $::env(ECO_SWAP) : 1}]
read_mode $mode
if {$mode eq "scan_shift"} {
    unset_case_analysis [get_ports scan_en]
}
foreach corner $back_corners {
    read_spef -corner $corner $eco_dir/$::env(ECO_SPEF).spef
}
report_stage ${output}_before $mode

proc eco1_figures {} {
    global mode
    set figures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                     [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                     [sta::max_slew_violation_count]]
    puts [format "eco1_repair: $mode setup %.1f ps, hold %.1f ps, %d slew violations" {*}$figures]
    return $figures
}
lassign [eco1_figures] setup hold slews

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------
# Margins as in the release's last round, on extracted parasitics. Port
# registers of clk stay within 5% of the period of their mean arrival at SS,
# with the release's 6 ps in hand.
if {$mode eq "func" && $swap} {
    if {$setup < 0 || $hold < 0 || $slews > 0} {
        vt_swap_slews 1.5
        vt_swap_paths max 2.0
        vt_swap_paths min 4.0
        lassign [eco1_figures] setup hold slews
    }
    set port_limit [expr {0.05 * 941.0}]
    set registers [port_registers]
    lassign [vt_port_skew $registers] port_skew port_register
    puts [format "eco1_repair: port skew %.1f ps at %s, %d port registers" $port_skew $port_register [llength $registers]]
    if {$port_skew > $port_limit - 6.0} {
        set port_skew [vt_swap_port_skew $registers [expr {$port_limit - 6.0}]]
        puts [format "eco1_repair: after port swaps port skew %.1f ps" $port_skew]
        lassign [eco1_figures] setup hold slews
    }
}

# ------------------------------------------------------------------------------
# Scan shift mode
# ------------------------------------------------------------------------------
# Only hold is judged here: setup at the 10 ns shift period and the slews,
# which the functional session judges on the same wires, are not repaired.
if {$mode eq "scan_shift"} {
    if {$swap && $hold < 0} {
        vt_swap_paths min 4.0
        lassign [eco1_figures] setup hold slews
    }
    set setup 0
    set slews 0
}

report_stage $output $mode
report_flavours $output
write_db $eco_dir/$output.odb
if {$setup < 0 || $hold < 0 || $slews > 0} {
    error "eco1_repair: $mode misses are left that flavour swaps do not mend"
}
