# ==============================================================================
# shift_hold.tcl  Hold repair in scan shift mode
# ==============================================================================
source flow/scripts/back_setup.tcl
load_stage 10_cts_repair

set ::clock_tree_built 1
read_mode scan_shift
set_back_rc

# With scan_en held at 1, OpenSTA passes no clock edge through an ICG, so the
# gated flops would go untimed here. The case is lifted in this session only,
# which times the shift paths behind every gate at the 10 ns shift period.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_stage 10_before scan_shift

# The scan_en net reaches every scan flop and clock gate. The functional
# session holds it constant by case analysis and leaves its slews alone, so
# they are repaired here, where it is free.
repair_design -slew_margin 10 -cap_margin 10
repair_hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 10_cts_repair scan_shift
save_stage 10_cts_repair
