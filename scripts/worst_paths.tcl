# ==============================================================================
# worst_paths.tcl  Worst setup and hold paths of each mode
# ==============================================================================
# openroad -exit -no_init scripts/worst_paths.tcl
# The table goes to $WORST_PATHS_OUT, from final.odb and the SPEF of each
# corner in $BACK_DIR. Every section is timed in an OpenROAD session of its
# own, which this script starts on itself.

set back_dir   [expr {[info exists ::env(BACK_DIR)] ? $::env(BACK_DIR) : "build/back"}]
set table      [expr {[info exists ::env(WORST_PATHS_OUT)] ? $::env(WORST_PATHS_OUT) : "build/signoff/worst_paths.txt"}]
set threads    [expr {[info exists ::env(WORST_PATHS_THREADS)] ? $::env(WORST_PATHS_THREADS) : 4}]
set path_count [expr {[info exists ::env(WORST_PATHS_COUNT)] ? $::env(WORST_PATHS_COUNT) : 5}]

# Check, corner and mode of each section
set sections {
    setup slow func
    setup slow scan_shift
    hold  fast func
    hold  fast scan_shift
}
set corner_tags {slow SS fast FF}

# ==============================================================================
# Table
# ==============================================================================
# Each session leaves its rows in a part file beside its log. A section whose
# session fails, or whose part cannot be read, is marked missing.
if {![info exists ::env(WORST_PATHS_SECTION)]} {
    set session_dir [file rootname $table]
    file mkdir $session_dir
    file delete -force $table
    set failures 0
    set report {}
    foreach {check corner mode} $sections {
        set name ${check}_${mode}_${corner}
        set part $session_dir/$name.tsv
        set log  $session_dir/$name.log
        file delete -force $part
        set ::env(WORST_PATHS_SECTION) [list $check $corner $mode]
        set ::env(WORST_PATHS_PART) $part

        set fault ""
        set rows {}
        if {[catch {exec openroad -exit -no_init -threads $threads [info script] >& $log}]} {
            set fault "session failed, see $log"
        } elseif {![file readable $part]} {
            set fault "session wrote no paths, see $log"
        } else {
            set stream [open $part]
            set rows [lassign [split [string trimright [read $stream] \n] \n] first]
            close $stream
            if {![regexp {^unconstrained\t([0-9]+)\t([0-9]+)$} $first -> unconstrained enable_pins]} {
                set fault "unreadable first line '$first' in $part"
            } elseif {[llength $rows] != $path_count} {
                set fault "[llength $rows] paths in $part, not $path_count"
            }
            foreach row $rows {
                set fields [split $row \t]
                if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 0]] ||
                    [lindex $fields 3] eq ""} {
                    set fault "unreadable row '$row' in $part"
                }
            }
        }

        set title "[string totitle $check], $mode mode, [dict get $corner_tags $corner] corner"
        if {$fault ne ""} {
            incr failures
            lappend report "" $title "  MISSING: $fault"
            puts "worst_paths: $title: $fault"
            continue
        }
        if {$unconstrained == 0} {
            lappend report "" "$title, no endpoint unconstrained"
        } elseif {$enable_pins == $unconstrained && $mode eq "scan_shift"} {
            lappend report "" "$title, $unconstrained endpoints unconstrained, every one the SE pin of a scan flop or clock gate:" \
                "scan_en's case is lifted in this session and the mode gives the port no input delay, as it is static while the chains shift"
        } else {
            lappend report "" "$title, $unconstrained endpoints unconstrained, $enable_pins of them SE pins of scan flops or clock gates"
        }
        lappend report [format "  %-4s %9s %5s %4s  %-26s %-46s %s" Rank "Slack ps" Cells Buf Class Start End]
        set rank 0
        foreach row $rows {
            lassign [split $row \t] slack cells buffers class start end
            lappend report [format "  %-4d %9.1f %5d %4d  %-26s %-46s %s" \
                [incr rank] $slack $cells $buffers $class $start $end]
        }
    }
    unset ::env(WORST_PATHS_SECTION) ::env(WORST_PATHS_PART)

    set stream [open $table w]
    puts $stream "Worst paths of $back_dir/final.odb with final_slow.spef (SS) and final_fast.spef (FF),"
    puts $stream "the worst path to each of the $path_count worst endpoints of a section. Cells counts every"
    puts $stream "cell from the launch pin to the end pin, buffers included, and Buf those of them"
    puts $stream "that are buffers or hold delay cells. The launching register or macro is not"
    puts $stream "counted."
    puts $stream ""
    puts $stream "Each mode is timed in OpenROAD from the flow's own SDC (constraints/MODE.sdc with the"
    puts $stream "long-life set-up), port delays as that SDC writes them. In scan_shift mode the case"
    puts $stream "analysis on scan_en is lifted, as in the flow's shift-mode hold repair, because with"
    puts $stream "scan_en held at 1 no clock edge passes a clock gate and the shift paths behind the"
    puts $stream "gates go untimed. In func mode scan_en stays at 0, yet the kit's scan flops keep an"
    puts $stream "unconditional hold arc at SI, so chain inputs (scan_in*) appear among the port-budget"
    puts $stream "rows. The sign-off command judges port paths against its own port budgets, so its"
    puts $stream "worst slack of a mode can differ from this table's."
    puts $stream [join $report \n]
    close $stream
    puts [join $report \n]

    if {$failures} {
        puts "worst_paths: FAIL, $failures of [expr {[llength $sections] / 3}] sections missing in $table"
        exit 1
    }
    puts "worst_paths: PASS, $table"
    exit 0
}

# ==============================================================================
# Session
# ==============================================================================
lassign $::env(WORST_PATHS_SECTION) check corner mode
set part $::env(WORST_PATHS_PART)
foreach file [list $back_dir/final.odb $back_dir/final_$corner.spef] {
    if {![file readable $file]} {
        puts "worst_paths: cannot read $file"
        exit 1
    }
}

set ::env(BACK_CORNERS) $corner
source flow/scripts/back_setup.tcl
read_db $back_dir/final.odb
set ::clock_tree_built 1
read_mode $mode
read_spef $back_dir/final_$corner.spef

# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate,
# which leaves 11,116 shift endpoints untimed. The case is lifted here, as in
# the flow's shift-mode hold repair, so the shift paths behind every gate are
# timed at the shift period.
if {$mode eq "scan_shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# Registers by the pipeline stages of the implementation plan, each named by
# its instance without bit index and mapping suffix. Loop A is the S3 loop of
# word index and check-CRC state, with the context and write-back copy that
# feed it back.
set loop_a_registers {
    u_context.s4_index
    u_context.s4_second
    u_context.s4_check_state
    u_context.s3_context
    u_context.s3_forward
    u_context.s5_state_writeback
}

# Loop B is the S8 regenerate loop, every register that S8 loads from the
# entering regenerate state, and the group B context that returns it.
set loop_b_registers {
    u_crc_regen.s9_regen_state
    u_crc_regen.s9_entering_term
    u_crc_regen.s9_end_partial
    u_crc_regen.s9_end_step
    u_crc_regen.s9_lane_mapped
    u_crc_regen.s9_short
    u_crc_regen.s9_long
    u_crc_regen.s9_changed
    u_crc_regen.s9_top_moved
    u_crc_regen.s9_early
    u_crc_regen.s9_early_lane
    u_context.s8_regen_context
    u_context.s8_regen_forward
    u_context.s10_regen_writeback
}

proc register_name {instance} {
    regsub {(\[[0-9]+\])*\$_.*$} $instance {} name
    return $name
}

# The first rule that matches gives the class. A path under set_max_delay is
# timed against its bound and not against a port budget, so its rule comes
# first. A shift path into SI belongs to the chain, whatever register it
# reaches.
proc path_class {start end} {
    global loop_a_registers loop_b_registers
    set end_register [register_name [dict get $end instance]]
    if {[dict get $end path_delay]} {
        return "other: max-delay bound"
    }
    if {[dict get $start port] || [dict get $end port]} {
        return "port budget"
    }
    if {[dict get $start macro] || [dict get $end macro]} {
        return "macro read"
    }
    if {[dict get $end pin] eq "SI"} {
        return "other: scan chain"
    }
    if {$end_register in $loop_a_registers} {
        return "loop A"
    }
    if {$end_register in $loop_b_registers} {
        return "loop B"
    }
    if {[string match ICG* [dict get $end cell]]} {
        return "other: clock gate enable"
    }
    if {[string match *sync_stage* $end_register]} {
        return "other: synchronizer"
    }
    # A register sN_ is loaded at the end of stage N-1.
    if {[regexp {^(u_[a-z_]+)\.s([0-9]+)_} $end_register -> unit stage]} {
        return "other: $unit S[expr {$stage - 1}]"
    }
    return "other: $end_register"
}

proc pin_facts {pin} {
    set facts [dict create name [get_full_name $pin] port [$pin is_top_level_port] \
        instance "" pin "" cell "" macro 0]
    if {![dict get $facts port]} {
        set instance [$pin instance]
        dict set facts instance [get_full_name $instance]
        dict set facts pin [get_property $pin lib_pin_name]
        dict set facts cell [get_property $instance ref_name]
        dict set facts macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
    }
    return $facts
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# The worst path to each endpoint, the worst of every group, then the worst
# of them all.
set delay [dict get {setup max hold min} $check]
set ends [find_timing_paths -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}
}}} $ends]

set rows {}
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set path [$end path]
    set start_pin [[$path start_path] pin]
    # The pins run back from the end through the launch clock tree.
    set pins [lreverse [$path pins]]
    set first [lsearch -exact $pins $start_pin]
    if {$first < 0} {
        error "worst_paths: start pin [get_full_name $start_pin] is not on its path"
    }

    set cells 0
    set buffers 0
    foreach pin [lrange $pins [expr {$first + 1}] end-1] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        if {[string match {BUF*} [get_property [$pin instance] ref_name]] ||
            [string match {HB*} [get_property [$pin instance] ref_name]]} {
            incr buffers
        }
    }

    set start [pin_facts $start_pin]
    set finish [pin_facts [$end pin]]
    dict set finish path_delay [$end is_path_delay]
    lappend rows [join [list [format %.2f [sta::time_sta_ui [$end slack]]] $cells $buffers \
        [path_class $start $finish] [dict get $start name] [dict get $finish name]] \t]
}
if {[llength $rows] < $path_count} {
    puts "worst_paths: $check $mode $corner has [llength $rows] paths"
    exit 1
}

# Endpoints that the mode leaves untimed, for the section's title, with the
# number of them that are scan-enable pins of scan flops and clock gates
tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
if {[string trim $text] ne "" &&
    ![regexp {There are ([0-9]+) unconstrained endpoints} $text -> unconstrained]} {
    error "worst_paths: cannot read '$text'"
}
set enable_pins 0
set block [ord::get_db_block]
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)/SE$} $line -> name]} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        incr enable_pins
    }
}

set stream [open $part w]
puts $stream "unconstrained\t$unconstrained\t$enable_pins"
puts $stream [join $rows \n]
close $stream
puts "worst_paths: $check $mode $corner, [llength $rows] paths in $part"
