# ==============================================================================
# abstract_port_path.tcl  Latest path to one output port, flat or by the abstract
# ==============================================================================
# usage: ABSTRACT_VIEW=flat|abstract ABSTRACT_CORNER=slow ABSTRACT_OUT=<scratch.tsv> \
#            [ABSTRACT_DIR=<back end>] [ABSTRACT_PORT=out_data[13]] \
#            openroad -no_init -exit tests/cases/abstract_port_path.tcl
# Builds the session of scripts/abstract_check.tcl (flat netlist with its
# SPEF, or the Liberty model in its wrapper, under the functional SDC) and
# prints the latest rising and falling paths to the port with the clock
# path expanded, so that the two views' figures can be split into the part
# up to the block's clock pin and the part inside it.
source scripts/abstract_check.tcl
# Read after the check's session, which uses the names of its own.
set probe_port [expr {[info exists ::env(ABSTRACT_PORT)] ? $::env(ABSTRACT_PORT) : {out_data[13]}}]
if {![llength [get_ports -quiet $probe_port]]} {
    error "abstract_port_path: no port $probe_port"
}
foreach transition {rise fall} {
    report_checks -${transition}_to [get_ports $probe_port] -path_delay max \
        -format full_clock_expanded -fields {slew cap} -digits 2
}
