# ==============================================================================
# post_cts.tcl  Timing repair on the built tree, functional mode
# ==============================================================================
source flow/scripts/back_setup.tcl
source flow/scripts/clock_nets.tcl
load_stage 9_cts

# The port budgets now count from the tree's mean arrival at the port
# registers, so the SDC is read afresh.
set ::clock_tree_built 1
read_mode func
set_back_rc
estimate_parasitics -placement
report_stage 10_before func

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each input that reaches logic without a buffer gets one beside its pin, so
# that the block presents one cell's load to the chip. Most data inputs fan
# out to several flops, and the reset pins and apb_psel drive their
# synchronizers directly. The buffers are dont_touch,
# since timing repair would otherwise take them out again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] eq "CLOCK"} {
        continue
    }
    set loads {}
    set buffered 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![tree_cell [[$iterm getInst] getMaster]]} {
                set buffered 0
            }
        }
    }
    if {$buffered} {
        continue
    }
    set port [string map {[ _ ] _} [$bterm getName]]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name input_$port -net_name ${port}_buffered
    set_dont_touch [get_cells input_$port]
    puts "post_cts: port [$bterm getName] buffered"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Both corners are repaired in one session, the macros' typical view loaded at
# each. Hold gets 10 ps beyond the SDC's 8 ps of uncertainty, which the first
# global route and extraction eat into.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
repair_hold -hold_margin 10 -max_buffer_percent 20

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 10_cts_repair func
report_flavours 10_cts_repair
save_stage 10_cts_repair
