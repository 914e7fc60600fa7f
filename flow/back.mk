# ==============================================================================
# back.mk  Clock tree, routing, ECO and hand-off view stages
# ==============================================================================
# Each public target hands its work to flow/stage.sh, which runs it only when
# the content of its inputs has changed. Stages read and write build/back.

BACK_DIR      := build/back
BACK_THREADS  ?= 12
BACK_OPENROAD := env BACK_DIR=$(BACK_DIR) BACK_THREADS=$(BACK_THREADS) \
                 openroad -exit -no_init -threads $(BACK_THREADS)
BACK_COMMON   := -i flow/scripts/back_setup.tcl -i constraints/func.sdc -i constraints/long_life.tcl
BACK_CLOCK    := -i flow/scripts/clock_nets.tcl
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
BACK_VIEWS    := $(BACK_DIR)/views

.PHONY: back cts cts_repair grt guides trunks trunk_repair route leaf_repair eco final gds views clock_report
back: views

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
cts: place
	$(STAGE) cts $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/cts.tcl \
	    -i $(FRONT_DIR)/8_place.odb \
	    -o $(BACK_DIR)/9_cts.odb -- $(BACK_OPENROAD) flow/scripts/cts.tcl

cts_repair: cts
	$(STAGE) cts_repair $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i constraints/scan_shift.sdc \
	    -i flow/scripts/post_cts.tcl -i flow/scripts/shift_hold.tcl -i $(BACK_DIR)/9_cts.odb \
	    -o $(BACK_DIR)/10_cts_repair.odb -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-cts_repair

grt: cts_repair
	$(STAGE) grt $(BACK_DIR) $(BACK_COMMON) -i flow/scripts/grt.tcl \
	    -i $(BACK_DIR)/10_cts_repair.odb \
	    -o $(BACK_DIR)/11_grt.odb -- $(BACK_OPENROAD) flow/scripts/grt.tcl

guides: grt
	$(STAGE) guides $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/leaf_route.tcl \
	    -i flow/scripts/clock_guides.tcl -i $(BACK_DIR)/11_grt.odb \
	    -o $(BACK_DIR)/11_guides.odb -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-guides

trunks: guides
	$(STAGE) trunks $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/clock_wires.tcl -i flow/scripts/trunks.tcl \
	    -i $(BACK_DIR)/11_guides.odb \
	    -o $(BACK_DIR)/12_trunks.odb -o $(BACK_DIR)/12_trunks_held.txt -- $(BACK_OPENROAD) flow/scripts/trunks.tcl

trunk_repair: trunks
	$(STAGE) trunk_repair $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/clock_wires.tcl -i flow/scripts/trunk_repair.tcl \
	    -i $(BACK_DIR)/12_trunks.odb -i $(BACK_DIR)/12_trunks_held.txt \
	    -o $(BACK_DIR)/12_trunk_repair.odb -o $(BACK_DIR)/12_trunk_repair_held.txt \
	    -- $(BACK_OPENROAD) flow/scripts/trunk_repair.tcl

route: trunk_repair
	$(STAGE) route $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/clock_wires.tcl -i flow/scripts/route.tcl \
	    -i $(BACK_DIR)/12_trunk_repair.odb -i $(BACK_DIR)/12_trunk_repair_held.txt \
	    -o $(BACK_DIR)/12_route.odb -- $(BACK_OPENROAD) flow/scripts/route.tcl

leaf_repair: route
	$(STAGE) leaf_repair $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/clock_wires.tcl -i flow/scripts/leaf_repair.tcl \
	    -i $(BACK_DIR)/12_route.odb \
	    -o $(BACK_DIR)/12_leaf_repair.odb -- $(BACK_OPENROAD) flow/scripts/leaf_repair.tcl

eco: leaf_repair
	$(STAGE) eco $(BACK_DIR) $(BACK_COMMON) $(BACK_CLOCK) -i flow/scripts/clock_wires.tcl -i flow/scripts/extract.tcl -i flow/scripts/eco.tcl \
	    -i flow/scripts/vt_swap.tcl \
	    -i $(BACK_DIR)/12_leaf_repair.odb \
	    -o $(BACK_DIR)/13_eco.odb -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-eco

final: eco
	$(STAGE) final $(BACK_DIR) $(BACK_COMMON) -i flow/scripts/final.tcl \
	    -i $(BACK_DIR)/13_eco.odb \
	    -o $(BACK_DIR)/final.odb -o $(BACK_DIR)/final.def -o $(BACK_DIR)/final.v \
	    -o $(BACK_DIR)/final_slow.spef -o $(BACK_DIR)/final_fast.spef -o $(BACK_DIR)/grodno_tc.lef \
	    -- $(BACK_OPENROAD) flow/scripts/final.tcl

gds: final
	$(STAGE) gds $(BACK_DIR) -i $(BACK_DIR)/final.def \
	    -o $(BACK_DIR)/final.gds -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-gds

views: gds
	$(STAGE) views $(BACK_DIR) $(BACK_COMMON) -i constraints/scan_shift.sdc -i flow/scripts/views.tcl \
	    -i $(BACK_DIR)/final.odb -i $(BACK_DIR)/final_slow.spef -i $(BACK_DIR)/final_fast.spef \
	    -o $(BACK_VIEWS)/grodno_tc_slow.lib -o $(BACK_VIEWS)/grodno_tc_fast.lib \
	    -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-views

# The clock-layer report runs on every call and fails on any finding.
clock_report: final
	CLOCK_LAYERS_DB=$(BACK_DIR)/final.odb CLOCK_LAYERS_CORNER=slow \
	    CLOCK_LAYERS_SPEF=$(BACK_DIR)/final_slow.spef BACK_THREADS=$(BACK_THREADS) \
	    openroad -exit -no_init -threads $(BACK_THREADS) scripts/clock_layers.tcl
	CLOCK_LAYERS_DB=$(BACK_DIR)/final.odb CLOCK_LAYERS_CORNER=fast \
	    CLOCK_LAYERS_SPEF=$(BACK_DIR)/final_fast.spef BACK_THREADS=$(BACK_THREADS) \
	    openroad -exit -no_init -threads $(BACK_THREADS) scripts/clock_layers.tcl

# ------------------------------------------------------------------------------
# Work of stages with several steps
# ------------------------------------------------------------------------------
.PHONY: do-cts_repair do-guides do-eco do-gds do-views
do-cts_repair:
	$(BACK_OPENROAD) flow/scripts/post_cts.tcl
	$(BACK_OPENROAD) flow/scripts/shift_hold.tcl

do-guides:
	$(BACK_OPENROAD) flow/scripts/leaf_route.tcl
	$(BACK_OPENROAD) flow/scripts/clock_guides.tcl

# Two rounds, each on the SPEF of its own extraction session. The second
# takes what the first one's rerouting broke, and only it fills. A round
# whose route fails is dropped, and the database before it is filled as it
# is, with its misses left to sign-off.
do-eco:
	BACK_STAGE=12_leaf_repair $(BACK_OPENROAD) flow/scripts/extract.tcl
	if ECO_INPUT=12_leaf_repair ECO_OUTPUT=13_eco_first ECO_FILL=0 $(BACK_OPENROAD) flow/scripts/eco.tcl; then \
	    BACK_STAGE=13_eco_first $(BACK_OPENROAD) flow/scripts/extract.tcl && \
	    { ECO_INPUT=13_eco_first ECO_OUTPUT=13_eco ECO_FILL=1 $(BACK_OPENROAD) flow/scripts/eco.tcl || \
	      { echo "eco: second round dropped, first round filled"; \
	        ECO_INPUT=13_eco_first ECO_OUTPUT=13_eco ECO_FILL=1 ECO_REPAIR=0 $(BACK_OPENROAD) flow/scripts/eco.tcl; }; }; \
	else \
	    echo "eco: first round dropped, routed database filled"; \
	    ECO_INPUT=12_leaf_repair ECO_OUTPUT=13_eco ECO_FILL=1 ECO_REPAIR=0 $(BACK_OPENROAD) flow/scripts/eco.tcl; \
	fi

# The macros have no layout, so their cells may stay empty. The KLayout
# technology counts its LEF paths from the DEF's folder.
do-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BACK_DIR)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	    --reference-dir $(CURDIR)/$(BACK_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=grodno_tc \
	    -rd in_def=$(BACK_DIR)/final.def \
	    -rd in_files="$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	    -rd seal_file= \
	    -rd out_file=$(BACK_DIR)/final.gds \
	    -rd tech_file=$(BACK_DIR)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py

# One corner a session, and a copy of the SDC set beside the models
do-views:
	BACK_CORNERS=slow $(BACK_OPENROAD) flow/scripts/views.tcl
	BACK_CORNERS=fast $(BACK_OPENROAD) flow/scripts/views.tcl
	cp constraints/func.sdc constraints/scan_shift.sdc constraints/long_life.tcl $(BACK_VIEWS)/

.PHONY: clean_back
clean_back:
	rm -rf $(BACK_DIR)

# Global-route slew estimate against the first extraction
.PHONY: slew_estimate
slew_estimate: eco
	python3 flow/scripts/slew_estimate.py $(BACK_DIR)/11_grt_slews.txt \
	    $(BACK_DIR)/13_eco_first_before_slews.txt | tee $(BACK_DIR)/slew_estimate.rpt
