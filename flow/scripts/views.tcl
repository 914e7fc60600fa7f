# ==============================================================================
# views.tcl  Liberty timing model of the block at one corner
# ==============================================================================
# BACK_CORNERS names one corner. With several corners in one session the fast
# model would take the slow clock-to-output.
source flow/scripts/back_setup.tcl
if {[llength $back_corners] != 1} {
    error "views: one corner a session, not '$back_corners'"
}
set corner [lindex $back_corners 0]
load_stage final

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The model is written from a copy of the functional SDC without
# set_driving_cell, because the clock port's driver would otherwise be counted
# into every arc. The copy finds the long-life set-up through SDC_FILE.
file mkdir $back_dir/views
set stream [open $sdc_dir/func.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $back_dir/views/func_model.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $stream $line
    }
}
close $stream
set ::env(SDC_FILE) [file normalize $sdc_dir/func.sdc]
set ::clock_tree_built 1
read_sdc $back_dir/views/func_model.sdc
read_spef $back_dir/final_$corner.spef

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
set model $back_dir/views/grodno_tc_$corner.lib
write_timing_model -library_name grodno_tc_$corner -cell_name grodno_tc $model

# ------------------------------------------------------------------------------
# Long-life constraints
# ------------------------------------------------------------------------------
# The model writer sets the session's derates aside, so its setup and hold
# values are those of the bare kit. At the chip the long-life set-up derates
# the model's clock-to-output arcs like any cell, but no constraint, so each
# setup and hold value takes what the set-up adds to it here. The worst
# margin of each pin and transition is measured with the derates and without
# them, in the writer's terms.
suppress_message STA 1010

proc port_margins {} {
    set margins {}
    set clock_pins {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend clock_pins [get_full_name $pin]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_pins} {
            continue
        }
        foreach transition {rise fall} {
            foreach side {max min} {
                foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    if {[$end is_unconstrained]} {
                        continue
                    }
                    set start [get_property [lindex [get_property $end points] 0] arrival]
                    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
                    set clock [sta::time_sta_ui [$end target_clk_delay]]
                    set check [sta::time_sta_ui [$end margin]]
                    set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
                    if {![dict exists $margins $name $transition $side]
                        || $margin > [dict get $margins $name $transition $side]} {
                        dict set margins $name $transition $side $margin
                    }
                }
            }
        }
    }
    return $margins
}

set derated [port_margins]
unset_timing_derate
set bare [port_margins]

# Each value is moved by the difference, after a check that the bare margin
# is the writer's own.
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set pin ""
set side ""
set transition ""
set moved 0
set patched {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set side ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        switch -glob $type {
            setup_rising     {set side max}
            hold_rising      {set side min}
            setup_* - hold_* {error "views: $pin has a $type arc, which the long-life values leave out"}
            default          {set side ""}
        }
        set transition ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
    } elseif {$side ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        if {$transition eq ""} {
            error "views: a $type value of $pin names no transition"
        }
        if {![dict exists $derated $pin $transition $side] || ![dict exists $bare $pin $transition $side]} {
            error "views: no $side path from $pin ($transition) for its constraint"
        }
        set bare_margin [dict get $bare $pin $transition $side]
        if {abs($bare_margin - $value) > 0.5} {
            error "views: $pin $transition $side margin $bare_margin ps against the writer's $value ps"
        }
        set value [expr {$value + [dict get $derated $pin $transition $side] - $bare_margin}]
        set line [format "%s%.5f%s" $head $value $tail]
        incr moved
    }
    lappend patched $line
}
if {!$moved} {
    error "views: no setup or hold value in $model"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# The writer gives VDD and VSS as signal inputs, which the chip's netlist
# would leave open. They become supply pins at the corner's voltage.
set text [join $patched \n]
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: $model has no nominal voltage"
}
regsub {\n  nom_voltage[^\n]*} $text "&\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [format {\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $supply]
    set group [format "\n    pg_pin(\"%s\") {\n      voltage_name : \"%s\";\n      pg_type : %s;\n    }" $supply $supply $type]
    if {![regsub $pattern $text $group text]} {
        error "views: no $supply pin in $model"
    }
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
puts "views: $model, $moved setup and hold values with the long-life derates"
