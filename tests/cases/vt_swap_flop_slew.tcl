# ==============================================================================
# vt_swap_flop_slew.tcl  Flavour swap of a flop that drives a slew miss
# ==============================================================================
# usage: BACK_DIR=<back end> BACK_CORNERS=slow openroad -no_init -exit \
#            tests/cases/vt_swap_flop_slew.tcl
# Reads the ECO stage's output database (13_eco.odb) of a routed back end,
# loads the net of one scan flop's QN with 8 fF so that the flop drives a
# slew miss, and runs the ECO stage's slew swaps. The test fails unless the
# flop itself is swapped to a faster flavour. The flop's timing name has no
# escapes before its brackets and its database name has, so a procedure
# that looks the driver up in the database by its timing name fails here.
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/vt_swap.tcl
load_stage 13_eco
set ::clock_tree_built 1
read_mode func
set_back_rc
estimate_parasitics -placement

set cell ""
foreach candidate [get_cells -filter "ref_name =~ SDFHx1_ASAP7_75t_L"] {
    if {[string first {[} [get_full_name $candidate]] >= 0} {
        set cell $candidate
        break
    }
}
if {$cell eq ""} {
    error "vt_swap_flop_slew: no LVT scan flop with a bracketed name"
}
set name [get_full_name $cell]
set pin [get_pins -of_objects $cell -filter "direction == output"]
set_load 8 [get_nets -of_objects $pin]
set before [get_property $cell ref_name]
puts [format "vt_swap_flop_slew: %s %s, QN slew %.1f ps with the load" \
          $name $before [get_property $pin slew_max]]
vt_swap_slews 0
set after [get_property [get_cells $name] ref_name]
if {$after eq $before} {
    error "vt_swap_flop_slew: FAIL, $name stays $before"
}
puts "vt_swap_flop_slew: PASS, $name $before -> $after"
