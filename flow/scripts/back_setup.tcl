# ==============================================================================
# back_setup.tcl  Corners, constraints and parasitics for back-end stages
# ==============================================================================

set back_dir    [expr {[info exists ::env(BACK_DIR)] ? $::env(BACK_DIR) : "build/back"}]
set sdc_dir     [expr {[info exists ::env(BACK_SDC_DIR)] ? $::env(BACK_SDC_DIR) : "constraints"}]
set platform    $::env(FLOW_HOME)/platforms/asap7
set flavours    {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64 fakeram7_128x64}

# Corner name and the kit's Liberty tag
set corner_tags {slow SS fast FF}
set back_corners [expr {[info exists ::env(BACK_CORNERS)] ? $::env(BACK_CORNERS) : "slow fast"}]

if {[info exists ::env(BACK_THREADS)]} {
    set_thread_count $::env(BACK_THREADS)
}
suppress_message STA 1212

# The kit's fast and slow views of a few XOR and half-adder cells differ in
# their arcs. Nothing in the flow depends on the missing arcs.
suppress_message STA 1111

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------
# The standard cells go first, so that the session keeps their ps units. The
# macros have only a typical view, which is loaded at every corner. File dates
# are those that the flow's synthesis reads.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$back_corners
foreach corner $back_corners {
    set tag [dict get $corner_tags $corner]
    foreach flavour $flavours {
        dict for {group date} $library_dates {
            set file $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib
            if {![file exists $file]} {
                append file .gz
            }
            read_liberty -corner $corner $file
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The platform's list, which keeps the weak xp and x1p cells out, with the
# scan flops and clock gates, which only the front end places, and DFFHQx4,
# which has no scan twin. The HB delay cells in it serve hold repair, which
# frees them for its own run (see repair_hold).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc repair_hold {args} {
    global dont_use_cells
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold {*}$args
    set_dont_use $dont_use_cells
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
# The cell list binds once a design is linked.
proc load_stage {name} {
    global back_dir dont_use_cells
    read_db $back_dir/$name.odb
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global back_dir
    write_db $back_dir/$name.odb
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A mode's SDC must read without a warning, so that a constraint that matches
# nothing stops the stage. The port budgets follow the tree once
# ::clock_tree_built is set.
proc read_mode {mode} {
    global sdc_dir
    set ::back_mode $mode
    tee -quiet -variable messages [list read_sdc $sdc_dir/$mode.sdc]
    set warnings [regexp -all -line {^\[WARNING} $messages]
    if {$warnings} {
        puts $messages
        error "back_setup: $sdc_dir/$mode.sdc gave $warnings warnings"
    }
}

# Repair of slew, capacitance and fanout, once in the mode and once with its
# case analysis lifted. A net that a case port holds constant (the inverted
# scan_mode reaches eight pins) is passed by in every mode, yet its wire
# still has to meet the transition limit.
# Returns the number of cells that the two repairs inserted or resized, from
# their own report lines.
proc repair_design_all {args} {
    global sdc_dir
    tee -variable first [list repair_design {*}$args]

    set stream [open $sdc_dir/$::back_mode.sdc]
    set cases [regexp -all -inline -line {^set_case_analysis .*$} [read $stream]]
    close $stream
    foreach case $cases {
        regexp {^set_case_analysis\s+\S+\s+(.*)$} $case -> objects
        unset_case_analysis [subst $objects]
    }
    tee -variable second [list repair_design {*}$args]
    foreach case $cases {
        eval $case
    }
    set changed 0
    foreach {line count} [regexp -all -inline -line {\] (?:Inserted|Resized) (\d+) (?:buffers|instances)} "$first\n$second"] {
        incr changed $count
    }
    return $changed
}

# Worst slew at the slow corner on every input pin, one line a pin, so that
# the global route's estimate can be set against the extracted route
proc write_pin_slews {file} {
    set stream [open $file w]
    foreach net [get_nets *] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                puts $stream "[get_full_name $pin] [get_full_name $net] [get_property $pin slew_max]"
            }
        }
    }
    close $stream
}

# ------------------------------------------------------------------------------
# Parasitics estimate
# ------------------------------------------------------------------------------
# The trunk runs on M6 and M7, about 12 ohm/um, where the platform assumes
# 51 ohm/um for every clock wire. Leaf nets take the signal estimate, like
# the M2 to M5 wire that they get.
proc set_back_rc {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layers {M6 M7}
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# One line a corner with setup and hold WNS and TNS in ps, then the worst
# paths and the limit violations in the stage's report file.
proc report_stage {stage mode} {
    global back_dir back_corners
    set file $back_dir/${stage}_${mode}.rpt
    set summary {}
    foreach corner $back_corners {
        set scene [sta::find_scene $corner]
        lappend summary [format "%s %-10s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
            $stage $mode $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    set stream [open $file w]
    puts $stream [join $summary \n]
    close $stream
    foreach line $summary {
        puts $line
    }
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_clock_skew >> $file
    report_clock_skew -hold >> $file
}

# SLVT share of the logic cells, held to 35%. Taps, fill and decap are left
# out of the count.
proc report_flavours {stage} {
    set count [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr count $flavour
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $count]]
    puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $cells \
        [expr {100.0 * [dict get $count L] / $cells}] [expr {100.0 * [dict get $count R] / $cells}] \
        [expr {100.0 * [dict get $count SL] / $cells}]]
}
