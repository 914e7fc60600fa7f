# ==============================================================================
# Makefile  Grodno-TC build, sign-off and hand-off views
# ==============================================================================
SHELL   := /bin/bash
THREADS ?= 8
CONFIG  := signoff/grodno_tc.toml

.PHONY: all
all: views

include flow/front.mk
include flow/back.mk

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: placed-odb grid_drop sim ci signoff reset_x scan_flush gate_activity

# Database that the early sign-off and the target check read in CI
placed-odb:
	@echo $(FRONT_DIR)/7_global_place.odb

# Drop estimate of the grid on the placed design, for comparing grids before routing
grid_drop: place
	set -o pipefail; openroad -exit -no_init -threads 4 flow/scripts/grid_drop.tcl | tee $(FRONT_DIR)/grid_drop.rpt

sim:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/sim

reset_x:
	scripts/reset_x.sh

gate_activity:
	scripts/gate_activity.sh

scan_flush: final
	scripts/scan_flush.sh $(BACK_DIR)/final.odb

ci:
	THREADS=$(THREADS) scripts/ci.sh

# From a clean checkout to GDS, then the command and the own checks, every
# check run to its end. Logs are in build/signoff.
signoff: views
	BACK_DIR=$(BACK_DIR) BACK_THREADS=$(BACK_THREADS) THREADS=$(THREADS) scripts/signoff_all.sh

# Liberty abstract against the flat block's timing at SS and FF
.PHONY: abstract_check
abstract_check: views
	ABSTRACT_DIR=$(BACK_DIR) ABSTRACT_VIEWS=$(BACK_VIEWS) BACK_THREADS=$(BACK_THREADS) \
	    scripts/abstract_check.sh

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
.PHONY: layout_png

# Draws the final database as it is and starts no stage of the flow
layout_png:
	LAYOUT_DB=$(BACK_DIR)/final.odb LAYOUT_TABLE=$(BACK_DIR)/grodno_tc_layout.tsv \
	    openroad -exit -no_init -threads 1 -python scripts/layout_png.py
	LAYOUT_TABLE=$(BACK_DIR)/grodno_tc_layout.tsv LAYOUT_PNG=$(BACK_DIR)/grodno_tc_layout.png \
	    klayout -zz -r scripts/layout_png.py
