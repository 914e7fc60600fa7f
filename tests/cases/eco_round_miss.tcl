# ==============================================================================
# eco_round_miss.tcl  A slew miss that flavour swaps cannot mend, for the ECO round
# ==============================================================================
# usage: BACK_DIR=<copy of a routed back end> BACK_CORNERS=slow \
#            openroad -no_init -exit tests/cases/eco_round_miss.tcl
# Reads 12_leaf_repair.odb, the ECO stage's input, in a copy of a routed
# back end, gives the buffer that drives out_data[13] (run 29: place10364,
# BUFx5) the smallest buffer of the kit in its flavour, and writes the
# database back. The ECO stage then reads a slew miss at that port that a
# swap to SLVT does not mend, so it takes its repair round: repair on the
# extracted design, legalisation of the changed cells only, and a new route
# of every signal net around the clock wires held as FIXED. Never run it on
# the build of a release.
source flow/scripts/back_setup.tcl
load_stage 12_leaf_repair

set block [ord::get_db_block]
set net [[$block findBTerm {out_data[13]}] getNet]
set driver [$net getFirstOutput]
if {$driver eq "NULL"} {
    error "eco_round_miss: out_data\[13\] has no driver"
}
set inst [$driver getInst]
set master [[$inst getMaster] getName]
if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_([LRS]+)$} $master -> flavour]} {
    error "eco_round_miss: out_data\[13\] is driven by $master, not a buffer"
}
set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
if {$small eq "NULL"} {
    error "eco_round_miss: no BUFx2 in flavour $flavour"
}
$inst swapMaster $small
puts "eco_round_miss: [$inst getName] $master -> [$small getName], driving out_data\[13\]"
save_stage 12_leaf_repair
