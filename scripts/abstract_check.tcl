# ==============================================================================
# abstract_check.tcl  Port timing of the block, flat or by its abstract
# ==============================================================================
# openroad -exit -no_init scripts/abstract_check.tcl, with ABSTRACT_VIEW (flat
# or abstract), ABSTRACT_CORNER and ABSTRACT_OUT set by scripts/abstract_check.sh

set view    $::env(ABSTRACT_VIEW)
set corner  $::env(ABSTRACT_CORNER)
set output  $::env(ABSTRACT_OUT)
set block   [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/back"}]
set models  [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : "$block/views"}]

if {$view ni {flat abstract}} {
    error "abstract_check: ABSTRACT_VIEW is '$view', not flat or abstract"
}
file mkdir [file dirname $output]

# One corner a session, because with several loaded the fast view would take
# the slow delays.
set ::env(BACK_CORNERS) $corner
source flow/scripts/back_setup.tcl
if {[llength $back_corners] != 1} {
    error "abstract_check: one corner a session, not '$back_corners'"
}

# clk and pclk have no common period, which every path search repeats.
suppress_message STA 1010

proc need {file} {
    if {![file readable $file]} {
        error "abstract_check: cannot read $file"
    }
    return $file
}

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------
if {$view eq "flat"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_verilog [need $block/final.v]
    link_design grodno_tc

    set ::clock_tree_built 1
    read_mode func

    # A SPEF of another netlist warns as it is read, and every driver that
    # has a wire must be annotated.
    tee -quiet -variable messages [list read_spef [need $block/final_$corner.spef]]
    if {[regexp -line {^\[WARNING} $messages]} {
        puts $messages
        error "abstract_check: $block/final_$corner.spef does not fit the netlist"
    }
    tee -quiet -variable annotation report_parasitic_annotation
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        puts $annotation
        error "abstract_check: $block/final_$corner.spef leaves nets partly annotated"
    }
}

# ------------------------------------------------------------------------------
# Abstract in a wrapper
# ------------------------------------------------------------------------------
# The model is read after the kit, so that the session keeps ps units. Its
# ports are taken from the Liberty and matched to the LEF, so a pin that one
# view lacks stops the session.
if {$view eq "abstract"} {
    read_liberty [need $models/grodno_tc_$corner.lib]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef [need $block/grodno_tc.lef]
    set master [[ord::get_db] findMaster grodno_tc]
    set model [sta::find_liberty_cell grodno_tc]
    if {$master eq "NULL" || $model eq "NULL"} {
        error "abstract_check: grodno_tc is missing from the LEF or the Liberty"
    }

    set ports {}
    set declarations {}
    set ignored {}
    set iterator [$model liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [$port name]
        set bits [list $name]
        set range ""
        if {[$port is_bus]} {
            set members [$port member_iterator]
            set bits {}
            while {[$members has_next]} {
                lappend bits [[$members next] name]
            }
            $members finish
            regexp {\[(\d+)\]$} [lindex $bits 0] -> first
            regexp {\[(\d+)\]$} [lindex $bits end] -> last
            set range "\[$first:$last\] "
        }
        set pin [$master findMTerm [lindex $bits 0]]
        if {$pin eq "NULL"} {
            error "abstract_check: Liberty pin $name has no LEF pin"
        }
        if {[$port is_pwr_gnd] || [$pin getSigType] in {POWER GROUND}} {
            lappend ignored "$name ([$pin getSigType] in the LEF)"
            continue
        }
        lappend ports $name
        lappend declarations "  [get_property $port direction] $range$name;"
    }
    $iterator finish
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND} && [$model find_liberty_port [$pin getName]] eq "NULL"} {
            error "abstract_check: LEF pin [$pin getName] has no Liberty pin"
        }
    }
    if {[llength $ignored]} {
        puts "abstract_check: supply pins left out of the wrapper: [join $ignored {, }]"
    }

    set wrapper [file rootname $output].v
    set stream [open $wrapper w]
    puts $stream "module abstract_top ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  grodno_tc u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design abstract_top

    # The functional SDC gives the clocks, uncertainty, mode, drivers, loads
    # and the long-life set-up. Its port delays and exceptions are dropped as
    # it is read, because the wrapper has none of the block's cells and the
    # model's arcs name each port's clock. The figures compared are port
    # requirements, which do not depend on the budgets.
    set dropped {set_input_delay set_output_delay set_max_delay set_false_path}
    foreach command $dropped {
        rename $command abstract_$command
        proc $command {args} {}
    }
    # The bridge's cells that the exceptions name are missing from the
    # wrapper, and their lookups warn.
    suppress_message STA 349
    suppress_message STA 471
    suppress_message STA 473
    set ::clock_tree_built 1
    set failed [catch {source $sdc_dir/func.sdc} message]
    foreach command $dropped {
        rename $command {}
        rename abstract_$command $command
    }
    if {$failed} {
        error "abstract_check: $sdc_dir/func.sdc: $message"
    }

    # Each port gets a zero delay on the clock of its model arcs.
    foreach arcs [$model timing_arc_sets] {
        set role [$arcs role]
        if {$role ni {setup hold "Reg Clk to Q"}} {
            continue
        }
        set clock_pin [[$arcs from] name]
        set port [[$arcs to] name]
        set clocks [get_clocks -quiet $clock_pin]
        if {![llength $clocks]} {
            error "abstract_check: the model times $port against $clock_pin, which is no clock of the SDC"
        }
        if {$role eq "Reg Clk to Q"} {
            set_output_delay 0 -clock $clocks -add_delay [get_ports $port]
        } else {
            set_input_delay 0 -clock $clocks -add_delay [get_ports $port]
        }
    }
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------
# Inputs give the latest arrival at the pin that meets setup and the earliest
# that meets hold, outputs the latest and earliest arrival, all in ps from the
# clock edge at the block's clock pin, so that the budgets cancel.
proc clock_name {clock} {
    return [expr {$clock eq "" ? "-" : [get_name $clock]}]
}

# Macros that a port's worst path starts at, ends at or passes through, so
# that the integration notes can say which port figures rest on the macros'
# typical-only views. The flat view alone has macro instances.
set ::macro_paths {}
proc path_macros {end} {
    set macros {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macro_masters} {
            lappend macros [get_full_name $cell]
        }
    }
    return [lsort -unique $macros]
}

proc port_figures {port direction} {
    set rows {}
    foreach transition {rise fall} {
        foreach side {max min} {
            set least [expr {($side eq "max") == ($direction eq "input")}]
            if {$direction eq "input"} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -${transition}_to $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach end $ends {
                if {[$end is_unconstrained]} {
                    continue
                }
                set slack [get_property $end slack]
                if {$direction eq "input"} {
                    set start [lindex [get_property $end points] 0]
                    if {[get_full_name [get_property $start pin]] ne [get_full_name $port]} {
                        error "abstract_check: a path from [get_full_name $port] starts elsewhere"
                    }
                    set arrival [get_property $start arrival]
                    set clock [clock_name [get_property $end endpoint_clock]]
                    set figure [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                    set kind [expr {$side eq "max" ? "setup" : "hold"}]
                } else {
                    set figure [sta::time_sta_ui [$end data_arrival_time]]
                    set clock [clock_name [get_property $end startpoint_clock]]
                    set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
                }
                if {$worst eq "" || ($least ? $figure < [lindex $worst 0] : $figure > [lindex $worst 0])} {
                    set worst [list $figure $kind $clock [path_macros $end]]
                }
            }
            if {$worst ne ""} {
                lassign $worst figure kind clock macros
                lappend rows [format "%s\t%s\t%s\t%s\t%.2f" [get_full_name $port] $kind $transition $clock $figure]
                foreach macro $macros {
                    lappend ::macro_paths [format "%s\t%s\t%s\t%s" [get_full_name $port] $kind $transition $macro]
                }
            }
        }
    }
    if {![llength $rows]} {
        lappend rows "[get_full_name $port]\tnone\t-\t-\t-"
    }
    return $rows
}

set rows {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
    set name [get_name $clock]
    lappend rows [format "%s\tperiod\t-\t%s\t%.2f" $name $name [get_property $clock period]]
}
foreach port [lsort -dictionary -unique [lmap object [get_ports *] {get_full_name $object}]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    lappend rows {*}[port_figures $object $direction]
}

if {$view eq "flat"} {
    set stream [open [file rootname $output]_macros.tsv w]
    puts -nonewline $stream [join $::macro_paths \n]
    close $stream
    puts "abstract_check: [llength $::macro_paths] worst port paths of the flat view at $corner touch a macro, listed in [file rootname $output]_macros.tsv"
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------
# Least, mean and greatest arrival of the rising clock edge at the register
# clock pins, macros aside
if {$view eq "flat"} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                continue
            }
            lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals] || "" in $arrivals} {
            error "abstract_check: a register clock pin of $name has no arrival"
        }
        lappend rows [format "%s\tinsertion\tleast\t%s\t%.2f" $name $name [tcl::mathfunc::min {*}$arrivals]]
        lappend rows [format "%s\tinsertion\tmean\t%s\t%.2f" $name $name [mean_clock_arrival $name]]
        lappend rows [format "%s\tinsertion\tgreatest\t%s\t%.2f" $name $name [tcl::mathfunc::max {*}$arrivals]]
    }
}

set stream [open $output w]
puts $stream [join $rows \n]
close $stream
puts "abstract_check: [llength $rows] figures of the $view view at $corner in $output"
