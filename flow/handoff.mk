# ============================================================================
# handoff.mk
# Hand-off views of both levels and flat clock arrivals
# ============================================================================

HANDOFF_DIR       ?= build/handoff
HANDOFF_THREADS   ?= 2
HANDOFF_FLOW_HOME ?= /opt/orfs/flow
HANDOFF_LANE      := $(HANDOFF_DIR)/pce_lane
HANDOFF_BLOCK     := $(HANDOFF_DIR)/pce

# The block's final stage and views, and the lane that the block was
# assembled from. A saved lane keeps its database beside its views.
HANDOFF_BLOCK_DIR ?= build/pce
HANDOFF_LANE_DB   ?= $(if $(wildcard $(LANE_VIEW_DIR)/pce_lane.odb),$(LANE_VIEW_DIR)/pce_lane.odb,build/pce_lane/6_final.odb)
LANE_SOURCE_LIST  ?= build/pce/reports/lane_sources.txt

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call handoff_stage,NAME,RESULTS,INPUTS,COMMAND) runs COMMAND unless the
# stamp holds the hash of the current INPUTS and of the RESULTS as the stage
# left them, as the backend stages do. A missing input stops the stage.
define handoff_stage
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/stamps
	@set -o pipefail; \
	stamp=$(HANDOFF_DIR)/stamps/$(1); \
	inputs=$$(cat $(3) | sha256sum | cut -c1-64) || exit 1; \
	results=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
	if ls $(2) >/dev/null 2>&1 && [ "$$inputs $$results" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	    echo "handoff: $(1) is up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "handoff: making $(1)"; \
	    start=$$(date +%s); \
	    ( $(4) ) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -40 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }; \
	    echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"; \
	    echo "$$inputs $$(cat $(2) | sha256sum | cut -c1-64)" > $$stamp; \
	fi
endef

# $(call handoff_openroad,LEVEL,DATABASE,SPEF,CORNER)
handoff_openroad = LEVEL=$(1) BUILD_DIR=$(HANDOFF_DIR)/logs FLOW_HOME=$(HANDOFF_FLOW_HOME) \
    VIEW_DB=$(2) VIEW_SPEF=$(3) VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_CORNER=$(4) \
    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_views.tcl

.PHONY: handoff handoff-views clock-arrivals-record lane-sources-check-fails

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Both levels are built to GDS and views first. handoff-views alone takes
# the databases as they stand.
handoff: pce_lane-views-final pce-final pce-views-final
	@$(MAKE) --no-print-directory handoff-views

# The kit has one set of RC rules, so the lane's SPEFs differ in their date
# line only and one serves every corner. Should they ever differ, each
# corner's SPEF is handed off under its own name.
lane_spefs_differ = $(shell for role in typical fast; do \
    cmp -s <(grep -v '^\*DATE' $(LANE_VIEW_DIR)/pce_lane_slow.spef) <(grep -v '^\*DATE' $(LANE_VIEW_DIR)/pce_lane_$$role.spef) || echo $$role; done)
HANDOFF_LANE_SPEFS = $(if $(lane_spefs_differ),pce_lane_slow.spef pce_lane_typical.spef pce_lane_fast.spef,pce_lane.spef)

HANDOFF_LANE_FILES  = $(addprefix $(HANDOFF_LANE)/,pce_lane.gds pce_lane.lef pce_lane.v $(HANDOFF_LANE_SPEFS) pce_lane_func.sdc \
                      pce_lane_func_slow.lib pce_lane_func_typical.lib pce_lane_func_fast.lib)
HANDOFF_LANE_SHIFT  = $(addprefix $(HANDOFF_LANE)/,pce_lane_shift.sdc pce_lane_shift_slow.lib pce_lane_shift_typical.lib pce_lane_shift_fast.lib)
HANDOFF_BLOCK_FILES = $(addprefix $(HANDOFF_BLOCK)/,pce.gds pce.v pce_lane.v pce.spef pce_lane.spef pce_func.sdc)
HANDOFF_ARRIVALS    = $(addprefix $(HANDOFF_DIR)/clock_arrivals_,SS.tsv TT.tsv FF.tsv)
LANE_VIEW_FILES     = $(LANE_GDS) $(addprefix $(LANE_VIEW_DIR)/,pce_lane.lef pce_lane.v pce_lane.sdc \
                      pce_lane.spef pce_lane_slow.spef pce_lane_typical.spef pce_lane_fast.spef \
                      pce_lane_slow.lib pce_lane_typical.lib pce_lane_fast.lib)

handoff-views:
	$(call handoff_stage,lane,$(HANDOFF_LANE_FILES),$(LANE_VIEW_FILES),\
	    mkdir -p $(HANDOFF_LANE) && rm -f $(HANDOFF_LANE)/*.spef && \
	    cp $(LANE_GDS) $(HANDOFF_LANE)/pce_lane.gds && \
	    cp $(LANE_VIEW_DIR)/pce_lane.lef $(LANE_VIEW_DIR)/pce_lane.v $(HANDOFF_LANE)/ && \
	    cp $(LANE_VIEW_DIR)/pce_lane.sdc $(HANDOFF_LANE)/pce_lane_func.sdc && \
	    for role in slow typical fast; do cp $(LANE_VIEW_DIR)/pce_lane_$$role.lib $(HANDOFF_LANE)/pce_lane_func_$$role.lib || exit 1; done && \
	    for spef in $(HANDOFF_LANE_SPEFS); do cp $(LANE_VIEW_DIR)/$$spef $(HANDOFF_LANE)/ || exit 1; done)

	$(call handoff_stage,lane_shift,$(HANDOFF_LANE_SHIFT),\
	    $(HANDOFF_LANE_DB) $(LANE_VIEW_DIR)/pce_lane.spef constraints/pce_lane_shift.sdc flow/handoff_views.tcl \
	    flow/common.tcl flow/pce_lane_settings.tcl /opt/signoff/sdc.tcl,\
	    $(call handoff_openroad,pce_lane,$(HANDOFF_LANE_DB),$(LANE_VIEW_DIR)/pce_lane.spef,SS) && \
	    $(call handoff_openroad,pce_lane,$(HANDOFF_LANE_DB),$(LANE_VIEW_DIR)/pce_lane.spef,TT) && \
	    $(call handoff_openroad,pce_lane,$(HANDOFF_LANE_DB),$(LANE_VIEW_DIR)/pce_lane.spef,FF))

# The block's lane must be the one its final stage listed, compared
# by content in the order netlist, SPEF, LEF and GDS.
	$(call handoff_stage,block,$(HANDOFF_BLOCK_FILES),\
	    $(addprefix $(HANDOFF_BLOCK_DIR)/,6_final.gds views/pce.v views/pce.spef views/pce.sdc) \
	    $(addprefix $(LANE_VIEW_DIR)/,pce_lane.v pce_lane.spef pce_lane.lef) $(LANE_GDS) $(LANE_SOURCE_LIST),\
	    sha256sum $(addprefix $(LANE_VIEW_DIR)/,pce_lane.v pce_lane.spef pce_lane.lef) $(LANE_GDS) | cut -c1-64 | \
	        diff - <(cut -c1-64 $(LANE_SOURCE_LIST)) || { echo "the lane in $(LANE_VIEW_DIR) is not the one listed in $(LANE_SOURCE_LIST)"; exit 1; } && \
	    mkdir -p $(HANDOFF_BLOCK) && \
	    cp $(HANDOFF_BLOCK_DIR)/6_final.gds $(HANDOFF_BLOCK)/pce.gds && \
	    cp $(HANDOFF_BLOCK_DIR)/views/pce.v $(HANDOFF_BLOCK_DIR)/views/pce.spef $(HANDOFF_BLOCK)/ && \
	    cp $(HANDOFF_BLOCK_DIR)/views/pce.sdc $(HANDOFF_BLOCK)/pce_func.sdc && \
	    cp $(LANE_VIEW_DIR)/pce_lane.v $(LANE_VIEW_DIR)/pce_lane.spef $(HANDOFF_BLOCK)/)

	$(call handoff_stage,block_shift,$(HANDOFF_BLOCK)/pce_shift.sdc,\
	    $(HANDOFF_BLOCK_DIR)/6_final.odb $(HANDOFF_BLOCK_DIR)/views/pce.spef $(LANE_VIEW_DIR)/pce_lane.lef $(LANE_VIEW_DIR)/pce_lane_slow.lib \
	    constraints/pce_shift.sdc flow/handoff_views.tcl flow/common.tcl flow/pce_settings.tcl /opt/signoff/sdc.tcl,\
	    $(call handoff_openroad,pce,$(HANDOFF_BLOCK_DIR)/6_final.odb,$(HANDOFF_BLOCK_DIR)/views/pce.spef,SS))

# A missed clock target still hands the arrivals off, as the hand-off
# goes on from the best routed database. A wrong lane or a failed
# session stops it.
	$(call handoff_stage,clock_arrivals,$(HANDOFF_ARRIVALS),\
	    $(addprefix $(HANDOFF_BLOCK)/,pce.v pce.spef pce_lane.v pce_lane.spef) $(LANE_SOURCE_LIST) constraints/pce_func.sdc \
	    scripts/flat_clocks.tcl scripts/flat_timing.tcl flow/common.tcl flow/pce_lane_settings.tcl /opt/signoff/sdc.tcl,\
	    status=0; \
	    FLAT_OUT=$(HANDOFF_DIR)/logs/flat_clocks FLAT_ARRIVALS_DIR=$(HANDOFF_DIR) FLAT_LANE_SOURCES=$(LANE_SOURCE_LIST) \
	    FLAT_BLOCK_NETLIST=$(HANDOFF_BLOCK)/pce.v FLAT_BLOCK_SPEF=$(HANDOFF_BLOCK)/pce.spef \
	    FLAT_LANE_NETLIST=$(HANDOFF_BLOCK)/pce_lane.v FLAT_LANE_SPEF=$(HANDOFF_BLOCK)/pce_lane.spef \
	    FLAT_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(HANDOFF_FLOW_HOME) sta -no_splash -exit scripts/flat_clocks.tcl || status=$$?; \
	    [ $$status -le 1 ])
	@grep -E '^FAIL|^FLAT CLOCKS' $(HANDOFF_DIR)/logs/clock_arrivals.log

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------

# The record names the runs that the arrivals came from, for example
# ARRIVALS_BLOCK_RUN=R07 ARRIVALS_LANE_RUN=R05.
clock-arrivals-record:
	FLAT_CLOCKS_RECORD=runs/clock_arrivals.rst FLAT_ARRIVALS_DIR=$(HANDOFF_DIR) \
	    FLAT_BLOCK_RUN="$(ARRIVALS_BLOCK_RUN)" FLAT_LANE_RUN="$(ARRIVALS_LANE_RUN)" \
	    sta -no_splash -exit scripts/flat_clocks.tcl

# ----------------------------------------------------------------------------
# Own check on a bad input
# ----------------------------------------------------------------------------

# The arrivals must stop on a lane netlist other than the one the block
# was assembled from. A copy with one line more differs in content only.
BAD_LANE_DIR := $(HANDOFF_DIR)/logs/lane_sources_bad

lane-sources-check-fails:
	@mkdir -p $(BAD_LANE_DIR)
	@{ cat $(LANE_VIEW_DIR)/pce_lane.v && echo "// copy"; } > $(BAD_LANE_DIR)/pce_lane.v
	@if FLAT_OUT=$(BAD_LANE_DIR) FLAT_ARRIVALS_DIR=$(BAD_LANE_DIR) FLAT_LANE_SOURCES=$(LANE_SOURCE_LIST) \
	    FLAT_LANE_NETLIST=$(BAD_LANE_DIR)/pce_lane.v FLAT_LANE_SPEF=$(LANE_VIEW_DIR)/pce_lane.spef \
	    FLOW_HOME=$(HANDOFF_FLOW_HOME) sta -no_splash -exit scripts/flat_clocks.tcl > $(BAD_LANE_DIR)/flat_clocks.log 2>&1; then \
	    echo "flat_clocks passed a lane netlist that the block was not assembled from"; exit 1; fi
	@grep -E '^FAIL lane_sources +lane netlist .* differs from' $(BAD_LANE_DIR)/flat_clocks.log
	@echo "flat_clocks failed on the other lane netlist, as it must"
