# ==============================================================================
# grt.tcl  Global route with clock layer ranges, and repair
# ==============================================================================
source flow/scripts/back_setup.tcl
load_stage 10_cts_repair

set ::clock_tree_built 1
read_mode func
set_back_rc

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals use M2 to M7, and M8 and M9 carry only power. The clock range binds
# the nets that the router takes for trunk nets (clock nets that drive no
# register clock pin). Leaf nets get the signal range here and are held to
# M2 to M5 by their guides below.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc route_incremental {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
}

# ------------------------------------------------------------------------------
# Route and repair
# ------------------------------------------------------------------------------
global_route -congestion_report_file $back_dir/11_grt_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 11_before func

# Slew keeps 20% in hand. On run 13 the extracted slew of pins estimated
# here at 55 to 60 ps came out up to 1.36 times the estimate (make
# slew_estimate), and four pins reached 78 to 79 ps. A margin of 30%, which
# covers that spread, inserted 2,968 buffers on run 14 and left setup at
# -60 ps here, so the few pins beyond the limit are left to the ECO stage.
repair_design_all -slew_margin 20 -cap_margin 10
route_incremental $back_dir/11_grt_congestion_design.rpt
estimate_parasitics -global_routing

# Hold keeps 15 ps in hand. The leaf guides later hold the leaf nets to M2 to
# M5, and on the first routed run of this flow the fast corner's hold lost
# 19 ps between this estimate and extraction.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_hold -hold_margin 15 -max_buffer_percent 20
route_incremental $back_dir/11_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# Chains of hold buffers, and buffers that setup repair took out, left five
# pins at 83 to 108 ps on run 12. Slew is repaired once more, and hold after
# it, since the slew repair may size a delay cell up.
repair_design_all -slew_margin 20 -cap_margin 10
repair_hold -hold_margin 15 -max_buffer_percent 20
route_incremental $back_dir/11_grt_congestion_final.rpt
estimate_parasitics -global_routing

# Each incremental route moves the wires that a repair has just sized for.
# On run 18 one pin ended this stage at 76.1 ps on its own estimate, over the
# 75 ps limit (place12196/A, behind a long-wire buffer that the repair above
# had inserted), and extraction read 76.7 ps there. The repair runs again
# on the new wires until it changes no cell, at most three more times. Its
# count of violations does not end the loop: 17 nets were counted in every
# pass on trial 19b and none of them was changed.
for {set round 1} {$round <= 3} {incr round} {
    set changed [repair_design_all -slew_margin 20 -cap_margin 10]
    puts "grt: design repair round $round changed $changed cells"
    if {$changed == 0} {
        break
    }
    repair_hold -hold_margin 15 -max_buffer_percent 20
    route_incremental $back_dir/11_grt_congestion_final.rpt
    estimate_parasitics -global_routing
}

# The slew rounds and incremental routes above can slow a path that the setup
# repair had just met. On run 29 they took u_rewrite.s7_changed_bits to
# u_crc_regen.s8_low_term from +5 ps after the repair to -41 ps, through
# three buffers added on its nets. Setup is therefore repaired once more,
# hold after it, and the wires follow.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_hold -hold_margin 15 -max_buffer_percent 20
route_incremental $back_dir/11_grt_congestion_closing.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_stage 11_grt func
write_pin_slews $back_dir/11_grt_slews.txt
report_flavours 11_grt
check_antennas -report_file $back_dir/11_grt_antennas.rpt
save_stage 11_grt
