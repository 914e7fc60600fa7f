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
	$(STAGE) eco1_synth $(ECO1_DIR) -i $(ECO1_SRC) \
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
