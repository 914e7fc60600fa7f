# ==============================================================================
# eco1.mk  Revision 1.2: patched copy, reference synthesis and ECO stages
# ==============================================================================
# The patch in eco/ is applied to a copy of the release's sources in
# build/eco1/src. The copy is synthesized with the release's settings, and
# that netlist is the equivalence reference of the ECO on release 1.1's
# final database.

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCH   := eco/event_enable.patch
ECO1_SOURCES := rtl tb models constraints design.json flow/config.mk
ECO1_ORFS    := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/$(ECO1_SRC)/flow/config.mk \
                WORK_HOME=$(CURDIR)/$(ECO1_DIR)/orfs \
                OPENROAD_EXE=$(shell command -v openroad) \
                YOSYS_EXE=$(shell command -v yosys) \
                NUM_CORES=$(FRONT_THREADS) \
                DONT_USE_CELLS='$(FRONT_DONT_USE)'
ECO1_NETLIST := $(ECO1_DIR)/orfs/results/asap7/grodno_tc/base/1_2_yosys.v

.PHONY: eco1_src eco1_synth
eco1_src:
	$(STAGE) eco1_src $(ECO1_DIR) $(addprefix -i ,$(ECO1_SOURCES)) -i $(ECO1_PATCH) \
	    -o $(ECO1_SRC)/design.json -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-eco1_src

eco1_synth: eco1_src
	$(STAGE) eco1_synth $(ECO1_DIR) -i $(ECO1_SRC)/rtl -i $(ECO1_SRC)/constraints -i $(ECO1_SRC)/design.json \
	    -i $(ECO1_SRC)/flow/config.mk \
	    -o $(ECO1_DIR)/1_synth.v -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-eco1_synth

.PHONY: do-eco1_src do-eco1_synth
do-eco1_src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/flow
	cp -r rtl tb models constraints design.json $(ECO1_SRC)/
	cp flow/config.mk $(ECO1_SRC)/flow/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)

do-eco1_synth:
	rm -rf $(ECO1_DIR)/orfs
	$(ECO1_ORFS) $(CURDIR)/$(ECO1_NETLIST)
	cp $(ECO1_NETLIST) $(ECO1_DIR)/1_synth.v
	cp $(ECO1_DIR)/orfs/reports/asap7/grodno_tc/base/synth_stat.txt $(ECO1_DIR)/1_synth_stat.txt

# ------------------------------------------------------------------------------
# ECO stages on release 1.1's final database
# ------------------------------------------------------------------------------
ECO1_BACK     := $(ECO1_DIR)/back
ECO1_OPENROAD := env BACK_DIR=$(ECO1_BACK) ECO_DIR=$(ECO1_BACK) BACK_THREADS=$(BACK_THREADS) \
                 openroad -exit -no_init -threads $(BACK_THREADS)

.PHONY: eco1_edit eco1_route
eco1_edit: final
	$(STAGE) eco1_edit $(ECO1_BACK) -i flow/scripts/back_setup.tcl -i flow/scripts/clock_nets.tcl \
	    -i flow/scripts/eco1_edit.tcl -i flow/scripts/eco1_place.tcl -i constraints/func.sdc \
	    -i constraints/long_life.tcl -i $(BACK_DIR)/final.odb \
	    -o $(ECO1_BACK)/1_edit.odb -o $(ECO1_BACK)/1_edit_nets.txt \
	    -- env ECO_START=$(BACK_DIR)/final.odb $(ECO1_OPENROAD) flow/scripts/eco1_edit.tcl

eco1_route: eco1_edit
	$(STAGE) eco1_route $(ECO1_BACK) -i flow/scripts/back_setup.tcl -i flow/scripts/clock_nets.tcl \
	    -i flow/scripts/clock_wires.tcl -i flow/scripts/eco1_route.tcl -i constraints/func.sdc \
	    -i constraints/long_life.tcl -i $(ECO1_BACK)/1_edit.odb -i $(ECO1_BACK)/1_edit_nets.txt \
	    -i $(BACK_DIR)/final.odb \
	    -o $(ECO1_BACK)/2_route.odb -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-eco1_route

# Parasitics in a session of their own, then flavour swaps where timing needs
# them. The final database keeps the release's stage name, so that the
# release's final, GDS and view scripts serve the ECO's folder unchanged.
.PHONY: eco1_repair eco1_final eco1_gds eco1_views
eco1_repair: eco1_route
	$(STAGE) eco1_repair $(ECO1_BACK) -i flow/scripts/back_setup.tcl -i flow/scripts/clock_nets.tcl \
	    -i flow/scripts/extract.tcl -i flow/scripts/vt_swap.tcl -i flow/scripts/eco1_repair.tcl \
	    -i constraints/func.sdc -i constraints/long_life.tcl -i $(ECO1_BACK)/2_route.odb \
	    -o $(ECO1_BACK)/13_eco.odb -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-eco1_repair

eco1_final: eco1_repair
	$(STAGE) final $(ECO1_BACK) $(BACK_COMMON) -i flow/scripts/final.tcl \
	    -i $(ECO1_BACK)/13_eco.odb \
	    -o $(ECO1_BACK)/final.odb -o $(ECO1_BACK)/final.def -o $(ECO1_BACK)/final.v \
	    -o $(ECO1_BACK)/final_slow.spef -o $(ECO1_BACK)/final_fast.spef -o $(ECO1_BACK)/grodno_tc.lef \
	    -- $(ECO1_OPENROAD) flow/scripts/final.tcl

eco1_gds: eco1_final
	$(STAGE) gds $(ECO1_BACK) -i $(ECO1_BACK)/final.def \
	    -o $(ECO1_BACK)/final.gds -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-gds BACK_DIR=$(ECO1_BACK)

eco1_views: eco1_gds
	$(STAGE) views $(ECO1_BACK) $(BACK_COMMON) -i constraints/scan_shift.sdc -i flow/scripts/views.tcl \
	    -i $(ECO1_BACK)/final.odb -i $(ECO1_BACK)/final_slow.spef -i $(ECO1_BACK)/final_fast.spef \
	    -o $(ECO1_BACK)/views/grodno_tc_slow.lib -o $(ECO1_BACK)/views/grodno_tc_fast.lib \
	    -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-views BACK_DIR=$(ECO1_BACK)

.PHONY: do-eco1_route do-eco1_repair
do-eco1_route:
	env ECO_ROUTE_PASS=1 ECO_INPUT=1_edit ECO_OUTPUT=2_route_first ECO_NETS=1_edit_nets.txt \
	    ECO_ROUTE_ITERATIONS=6 $(ECO1_OPENROAD) flow/scripts/eco1_route.tcl
	env ECO_ROUTE_PASS=2 ECO_INPUT=2_route_first ECO_OUTPUT=2_route ECO_NETS=1_edit_nets.txt ECO_START=$(BACK_DIR)/final.odb \
	    ECO_FIRST_DRC=2_route_first_drc_1.rpt $(ECO1_OPENROAD) flow/scripts/eco1_route.tcl

# Functional repair, shift-mode hold repair, and a functional check of the
# result, each in a session of its own on the routed database's SPEF
do-eco1_repair:
	env BACK_STAGE=2_route $(ECO1_OPENROAD) flow/scripts/extract.tcl
	env ECO_MODE=func ECO_INPUT=2_route ECO_OUTPUT=13_eco_func ECO_SPEF=2_route \
	    $(ECO1_OPENROAD) flow/scripts/eco1_repair.tcl
	env ECO_MODE=scan_shift ECO_INPUT=13_eco_func ECO_OUTPUT=13_eco_shift ECO_SPEF=2_route \
	    $(ECO1_OPENROAD) flow/scripts/eco1_repair.tcl
	env ECO_MODE=func ECO_SWAP=0 ECO_INPUT=13_eco_shift ECO_OUTPUT=13_eco ECO_SPEF=2_route \
	    $(ECO1_OPENROAD) flow/scripts/eco1_repair.tcl
