# ==============================================================================
# eco1_repair.tcl  Extracted timing of the ECO and flavour-swap repair
# ==============================================================================
# The repair may only swap the flavour of a cell, which moves no pin and no
# wire. The release round's repair_timing and detailed_placement can remove
# or move cells of release 1.1, so they do not run here. A miss that swaps
# cannot mend stops the stage with its report.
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

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------
read_mode func
foreach corner $back_corners {
    read_spef -corner $corner $eco_dir/$input.spef
}
report_stage ${output}_before func

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
puts [format "eco1_repair: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]

# Margins as in the release's last round, on extracted parasitics
if {$setup < 0 || $hold < 0 || $slews > 0} {
    vt_swap_slews 1.5
    vt_swap_paths max 2.0
    vt_swap_paths min 4.0
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    puts [format "eco1_repair: after swaps setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]
}

# Port registers of clk within 5% of the period of their mean arrival at SS,
# with the release's 6 ps in hand
set port_limit [expr {0.05 * 941.0}]
set registers [port_registers]
lassign [vt_port_skew $registers] port_skew port_register
puts [format "eco1_repair: port skew %.1f ps at %s, %d port registers" $port_skew $port_register [llength $registers]]
if {$port_skew > $port_limit - 6.0} {
    set port_skew [vt_swap_port_skew $registers [expr {$port_limit - 6.0}]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    puts [format "eco1_repair: after port swaps port skew %.1f ps, setup %.1f ps, hold %.1f ps, %d slew violations" \
              $port_skew $setup $hold $slews]
}

report_stage $output func
report_flavours $output
write_db $eco_dir/$output.odb
if {$setup < 0 || $hold < 0 || $slews > 0} {
    error "eco1_repair: misses are left that flavour swaps do not mend"
}
