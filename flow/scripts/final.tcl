# ==============================================================================
# final.tcl  Final database, netlist, DEF, parasitics and abstract
# ==============================================================================
source flow/scripts/back_setup.tcl
load_stage 13_eco

set ::clock_tree_built 1
read_mode func
set_back_rc

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $back_dir/final.def
write_verilog $back_dir/final.v
write_abstract_lef -bloat_occupied_layers $back_dir/grodno_tc.lef

# The writer blocks every occupied layer over the bounding box, the notch and
# M8 and M9 included, and gives VDD and VSS on M9 only. The obstruction is
# drawn again on M1 to M7 as the die outline, and the M8 and M9 straps become
# the supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]
set polygon {}
for {set index 0} {$index < [$outline size] - 1} {incr index} {
    set point [$outline get $index]
    lappend polygon [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n      POLYGON $polygon ;\n"
}
append obstruction "  END\n"

set stream [open $back_dir/grodno_tc.lef]
set lef [read $stream]
close $stream
if {![regsub {  OBS\n.*?\n  END\n} $lef $obstruction lef]} {
    error "final: no obstruction in $back_dir/grodno_tc.lef"
}
foreach net {VDD VSS} {
    set port ""
    foreach layer {M8 M9} {
        append port "      LAYER $layer ;\n"
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                    append port [format "        RECT %.3f %.3f %.3f %.3f ;\n" \
                        [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
                        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
                }
            }
        }
    }
    if {![regsub "(  PIN $net\n.*?    PORT\n).*?(    END\n  END $net\n)" $lef "\\1$port\\2" lef]} {
        error "final: no $net pin in $back_dir/grodno_tc.lef"
    }
}
set stream [open $back_dir/grodno_tc.lef w]
puts -nonewline $stream $lef
close $stream

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so the SPEF of every corner holds
# the same figures.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $back_corners {
    write_spef $back_dir/final_$corner.spef
}
foreach corner $back_corners {
    read_spef -corner $corner $back_dir/final_$corner.spef
}

report_stage final func
report_flavours final
report_design_area
