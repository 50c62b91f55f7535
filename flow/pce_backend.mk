# ============================================================================
# pce_backend.mk
# Block clock tree, routing, GDS and hand-off views
# ============================================================================

PCE_FLOW_HOME ?= /opt/orfs/flow
PCE_THREADS   := 6
PCE_DIR       := build/pce
PCE_COMMON    := flow/common.tcl flow/pce_settings.tcl constraints/pce_func.sdc constraints/pce_shift.sdc /opt/signoff/sdc.tcl \
                 $(LANE_VIEW_DIR)/pce_lane.lef $(LANE_VIEW_DIR)/pce_lane_slow.lib \
                 $(LANE_VIEW_DIR)/pce_lane_typical.lib $(LANE_VIEW_DIR)/pce_lane_fast.lib

# The routed lane's layout, merged into the block's GDS. A saved lane keeps
# its GDS beside its views, and the lane's own final stage writes it apart.
LANE_GDS ?= $(if $(wildcard $(LANE_VIEW_DIR)/pce_lane.gds),$(LANE_VIEW_DIR)/pce_lane.gds,build/pce_lane/6_final.gds)
export LANE_GDS

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call pce_stage,NAME,RESULTS,INPUTS,COMMAND) runs COMMAND unless the stamp
# holds the hash of the current INPUTS and of the RESULTS as the stage left
# them, so a result changed by anything else is made again.
define pce_stage
	@mkdir -p $(PCE_DIR)/logs $(PCE_DIR)/reports $(PCE_DIR)/stamps
	@stamp=$(PCE_DIR)/stamps/backend_$(1); \
	inputs=$$(cat $(3) | sha256sum | cut -c1-64) || exit 1; \
	results=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
	if ls $(2) >/dev/null 2>&1 && [ "$$inputs $$results" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	    echo "pce: $(1) is up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "pce: making $(1)"; \
	    start=$$(date +%s); \
	    ( $(4) ) > $(PCE_DIR)/logs/$(1).log 2>&1 || { tail -40 $(PCE_DIR)/logs/$(1).log; echo "pce: $(1) failed, see $(PCE_DIR)/logs/$(1).log"; exit 1; }; \
	    echo "pce: $(1) took $$(( $$(date +%s) - start )) s"; \
	    echo "$$inputs $$(cat $(2) | sha256sum | cut -c1-64)" > $$stamp; \
	fi
endef

# $(call pce_openroad,SCRIPT[,THREADS])
pce_openroad = LEVEL=pce BUILD_DIR=$(PCE_DIR) FLOW_HOME=$(PCE_FLOW_HOME) \
    openroad -no_init -no_splash -exit -threads $(if $(2),$(2),$(PCE_THREADS)) $(1)

.PHONY: pce-cts pce-route pce-eco pce-swap pce-hold pce-final pce-views-final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The tree stage's repairs run on one thread. With 6 threads, three runs
# of them on one tree database gave three different databases (R27).
pce-cts: pce-place
	$(call pce_stage,cts,$(PCE_DIR)/5_cts.odb,\
	    $(PCE_DIR)/4_place.odb flow/pce_cts.tcl $(PCE_COMMON),\
	    CTS_STEP=tree $(call pce_openroad,flow/pce_cts.tcl) && \
	    CTS_STEP=repair $(call pce_openroad,flow/pce_cts.tcl,1) && \
	    CTS_STEP=shift $(call pce_openroad,flow/pce_cts.tcl,1) && \
	    CTS_STEP=clocks $(call pce_openroad,flow/pce_cts.tcl))

# The global step runs on 4 threads, with which two runs of it gave equal
# databases, and the detailed step on 7.
pce-route: pce-cts
	$(call pce_stage,route,$(PCE_DIR)/5_route.odb,\
	    $(PCE_DIR)/5_cts.odb flow/pce_route.tcl $(PCE_COMMON),\
	    ROUTE_STEP=global $(call pce_openroad,flow/pce_route.tcl,4) && \
	    ROUTE_STEP=detail $(call pce_openroad,flow/pce_route.tcl,7))

# The router's last few markers are mended on the routed database by
# routing their signal nets again. With none left, the database passes on.
pce-eco: pce-route
	$(call pce_stage,eco,$(PCE_DIR)/5_eco.odb,\
	    $(PCE_DIR)/5_route.odb $(PCE_DIR)/reports/5_route_drc.rpt flow/pce_eco.tcl $(PCE_COMMON),\
	    $(call pce_openroad,flow/pce_eco.tcl))

# The last few endpoints are mended by RVT and LVT swaps on the routed
# wires, one corner a session, as in the lane's swap stage. Drivers of
# pins over their slew limit get their faster twin first.
pce_swap = LEVEL=pce BUILD_DIR=$(PCE_DIR) FLOW_HOME=$(PCE_FLOW_HOME) SWAP_FROM=5_eco SWAP_SLVT=1 SWAP_STEP=$(1) SWAP_CORNER=$(2) \
    openroad -no_init -no_splash -exit -threads $(PCE_THREADS) flow/vt_swap.tcl

pce-swap: pce-eco
	$(call pce_stage,swap,$(PCE_DIR)/5_swap.odb,\
	    $(PCE_DIR)/5_eco.odb flow/vt_swap.tcl flow/pce_swap_slew.tcl $(PCE_COMMON),\
	    $(call pce_swap,extract,SS) && $(call pce_swap,start,SS) && $(call pce_openroad,flow/pce_swap_slew.tcl) && \
	    $(call pce_swap,repair,SS) && $(call pce_swap,repair,FF) && $(call pce_swap,repair,TT) && \
	    $(call pce_swap,repair,SS) && $(call pce_swap,repair,FF) && $(call pce_swap,repair,TT) && \
	    $(call pce_swap,write,SS))

# Hops into the lanes that hold at FF with less than the flat timing's
# shortfall get a delay cell on the routed block. Selection, the setup
# guard and the insertion each run at one corner in a session of its own.
pce_hold = LEVEL=pce BUILD_DIR=$(PCE_DIR) FLOW_HOME=$(PCE_FLOW_HOME) HOLD_STEP=$(1) \
    openroad -no_init -no_splash -exit -threads $(PCE_THREADS) flow/pce_hold_eco.tcl

pce-hold: pce-swap
	$(call pce_stage,hold,$(PCE_DIR)/5_hold.odb,\
	    $(PCE_DIR)/5_swap.odb flow/pce_hold_eco.tcl $(PCE_COMMON),\
	    $(call pce_hold,extract) && $(call pce_hold,select) && $(call pce_hold,guard) && $(call pce_hold,insert))

pce-final: pce-hold
	$(call pce_stage,final,$(PCE_DIR)/6_final.odb $(PCE_DIR)/6_final.gds $(PCE_DIR)/6_final.v $(PCE_DIR)/6_final.spef,\
	    $(PCE_DIR)/5_hold.odb $(PCE_DIR)/reports/5_eco_drc.rpt flow/pce_finish.tcl $(LANE_GDS) $(PCE_COMMON),\
	    $(call pce_openroad,flow/pce_finish.tcl))

# Each corner in its own session.
PCE_VIEWS := $(addprefix $(PCE_DIR)/views/,pce.lef pce_slow.lib pce_typical.lib pce_fast.lib pce.v pce.spef pce.sdc)

pce-views-final: pce-final
	$(call pce_stage,views,$(PCE_VIEWS),\
	    $(PCE_DIR)/6_final.odb flow/pce_views.tcl $(PCE_COMMON),\
	    VIEW_CORNER=SS $(call pce_openroad,flow/pce_views.tcl) && \
	    VIEW_CORNER=TT $(call pce_openroad,flow/pce_views.tcl) && \
	    VIEW_CORNER=FF $(call pce_openroad,flow/pce_views.tcl))
