# ============================================================================
# backend.mk
# Lane clock tree, routing, GDS, views and own checks
# ============================================================================

BACKEND_FLOW_HOME ?= /opt/orfs/flow
BACKEND_THREADS   := 14
BACKEND_DIR       := build/pce_lane
BACKEND_COMMON    := flow/common.tcl flow/pce_lane_settings.tcl constraints/pce_lane_func.sdc /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call backend_stage,NAME,RESULTS,INPUTS,COMMAND) runs COMMAND unless the
# stamp holds the hash of the current INPUTS and of the RESULTS as the stage
# left them. A result changed by anything else, such as the placement views
# written to the same folder, is therefore made again.
define backend_stage
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports $(BACKEND_DIR)/stamps
	@stamp=$(BACKEND_DIR)/stamps/backend_$(1); \
	inputs=$$(cat $(3) | sha256sum | cut -c1-64) || exit 1; \
	results=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
	if ls $(2) >/dev/null 2>&1 && [ "$$inputs $$results" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	    echo "pce_lane: $(1) is up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "pce_lane: making $(1)"; \
	    start=$$(date +%s); \
	    ( $(4) ) > $(BACKEND_DIR)/logs/$(1).log 2>&1 || { tail -40 $(BACKEND_DIR)/logs/$(1).log; echo "pce_lane: $(1) failed, see $(BACKEND_DIR)/logs/$(1).log"; exit 1; }; \
	    echo "pce_lane: $(1) took $$(( $$(date +%s) - start )) s"; \
	    echo "$$inputs $$(cat $(2) | sha256sum | cut -c1-64)" > $$stamp; \
	fi
endef

backend_openroad = LEVEL=pce_lane BUILD_DIR=$(BACKEND_DIR) FLOW_HOME=$(BACKEND_FLOW_HOME) \
    openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS) $(1)

.PHONY: pce_lane-cts pce_lane-route pce_lane-eco pce_lane-swap pce_lane-hold pce_lane-final pce_lane-views-final \
        pce_lane-clock-report pce_lane-cell-shares pce_lane-own-checks \
        pce_lane-own-checks-fail pce_lane-signoff

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

pce_lane-cts: pce_lane-place
	$(call backend_stage,cts,$(BACKEND_DIR)/5_cts.odb,\
	    $(BACKEND_DIR)/4_place.odb flow/cts.tcl $(BACKEND_COMMON) constraints/pce_lane_shift.sdc,\
	    CTS_STEP=tree $(call backend_openroad,flow/cts.tcl) && \
	    CTS_STEP=repair $(call backend_openroad,flow/cts.tcl) && \
	    CTS_STEP=shift $(call backend_openroad,flow/cts.tcl) && \
	    CTS_STEP=check $(call backend_openroad,flow/cts.tcl))

pce_lane-route: pce_lane-cts
	$(call backend_stage,route,$(BACKEND_DIR)/5_route.odb,\
	    $(BACKEND_DIR)/5_cts.odb flow/route.tcl $(BACKEND_COMMON),\
	    ROUTE_STEP=global $(call backend_openroad,flow/route.tcl) && \
	    ROUTE_STEP=detail $(call backend_openroad,flow/route.tcl))

# One session a corner, as in sign-off: the slow corner repairs slew,
# capacitance and setup, then FF and TT repair hold, and the slow corner is
# measured again last, since hold repaired at FF or TT can cost setup there.
# Each corner's parasitics are extracted in a session of its own, because
# extraction drops the router's patches from the database that it reads. A
# session that changes cells removes every wire and guide and routes the
# lane again, global and detailed. ECO_REPAIR=0 only measures each corner, and its value is part of
# the stage's stamp. On the lane of R12 the slow corner's repair took 25
# minutes to bring setup from -44 to -19 ps over 358 endpoints, with its
# buffering refused (RSZ-0075), so that lane was signed off unrepaired. The
# fast corner's hold repair, tried on a copy, routed clean in 28 minutes
# with a 10 ps margin. From R14 on, whose route leaves a few endpoints, the
# stage repairs by default.
ECO_REPAIR ?= 1
eco_openroad = ECO_STEP=extract ECO_CORNER=$(1) ECO_FROM=$(2) $(call backend_openroad,flow/eco.tcl) && \
    ECO_STEP=repair ECO_REPAIR=$(3) ECO_CORNER=$(1) ECO_FROM=$(2) $(call backend_openroad,flow/eco.tcl)

pce_lane-eco: pce_lane-route
	$(call backend_stage,eco,$(BACKEND_DIR)/5_eco.odb,\
	    $(BACKEND_DIR)/5_route.odb flow/eco.tcl $(BACKEND_COMMON) <(echo eco_repair=$(ECO_REPAIR)),\
	    $(call eco_openroad,SS,5_route,$(ECO_REPAIR)) && \
	    $(call eco_openroad,FF,5_eco,$(ECO_REPAIR)) && \
	    $(call eco_openroad,TT,5_eco,$(ECO_REPAIR)) && \
	    $(call eco_openroad,SS,5_eco,0))

# Threshold swaps between RVT and LVT twins, which share outlines and pins,
# mend the last few endpoints without touching a wire. A flop far from its
# clock leaf first gets a leaf of its own, with only its three nets routed
# again. Each corner is judged in a session of its own, SS, FF and TT
# twice, since a swap for hold at FF can cost setup at SS. The thread
# count is pinned, because the router's result depends on it.
SWAP_THREADS := 6
swap_openroad = LEVEL=pce_lane BUILD_DIR=$(BACKEND_DIR) FLOW_HOME=$(BACKEND_FLOW_HOME) SWAP_STEP=$(1) SWAP_CORNER=$(2) \
    openroad -no_init -no_splash -exit -threads $(SWAP_THREADS) flow/vt_swap.tcl

pce_lane-swap: pce_lane-eco
	$(call backend_stage,swap,$(BACKEND_DIR)/5_swap.odb,\
	    $(BACKEND_DIR)/5_eco.odb flow/vt_swap.tcl $(BACKEND_COMMON),\
	    $(call swap_openroad,clock,TT) && $(call swap_openroad,extract,SS) && $(call swap_openroad,start,SS) && \
	    $(call swap_openroad,repair,SS) && $(call swap_openroad,repair,FF) && $(call swap_openroad,repair,TT) && \
	    $(call swap_openroad,repair,SS) && $(call swap_openroad,repair,FF) && $(call swap_openroad,repair,TT) && \
	    $(call swap_openroad,write,SS))

# Hold endpoints that the swaps leave below margin at FF or TT get the next
# faster twin of the branch or leaf buffers above their registers, and the
# leaves of the latest clock pins get theirs while the skew at SS is over
# its target, where setup at SS allows it. No wire changes.
HOLD_THREADS := 6
hold_openroad = LEVEL=pce_lane BUILD_DIR=$(BACKEND_DIR) FLOW_HOME=$(BACKEND_FLOW_HOME) HOLD_STEP=$(1) HOLD_CORNER=$(2) \
    openroad -no_init -no_splash -exit -threads $(HOLD_THREADS) flow/hold_clock.tcl

pce_lane-hold: pce_lane-swap
	$(call backend_stage,hold,$(BACKEND_DIR)/5_hold.odb,\
	    $(BACKEND_DIR)/5_swap.odb $(BACKEND_DIR)/reports/5_swap_drc.rpt flow/hold_clock.tcl $(BACKEND_COMMON),\
	    $(call hold_openroad,start,FF) && $(call hold_openroad,extract,FF) && \
	    $(call hold_openroad,repair,FF) && $(call hold_openroad,repair,TT) && $(call hold_openroad,skew,SS) && \
	    $(call hold_openroad,check,SS) && \
	    $(call hold_openroad,measure,FF) && $(call hold_openroad,measure,TT) && $(call hold_openroad,write,SS))

pce_lane-final: pce_lane-hold
	$(call backend_stage,final,$(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.gds,\
	    $(BACKEND_DIR)/5_hold.odb $(BACKEND_DIR)/reports/5_hold_drc.rpt flow/finish.tcl $(BACKEND_COMMON),\
	    $(call backend_openroad,flow/finish.tcl))

# Each corner in its own session.
LANE_FINAL_VIEWS := $(addprefix $(BACKEND_DIR)/views/,pce_lane.lef pce_lane_slow.lib pce_lane_typical.lib pce_lane_fast.lib \
                                                      pce_lane.v pce_lane.spef pce_lane.sdc)

pce_lane-views-final: pce_lane-final
	$(call backend_stage,views,$(LANE_FINAL_VIEWS),\
	    $(BACKEND_DIR)/6_final.odb flow/views.tcl $(BACKEND_COMMON),\
	    VIEW_CORNER=SS $(call backend_openroad,flow/views.tcl) && \
	    VIEW_CORNER=TT $(call backend_openroad,flow/views.tcl) && \
	    VIEW_CORNER=FF $(call backend_openroad,flow/views.tcl))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Insertion delay and skew at SS, with every flop and SRAM clock pin listed.
pce_lane-clock-report: pce_lane-final
	$(call backend_openroad,scripts/clock_report.tcl) 2>&1 | tee $(BACKEND_DIR)/logs/clock_report.log; \
	    exit $${PIPESTATUS[0]}

pce_lane-cell-shares: pce_lane-final
	$(call backend_openroad,scripts/cell_shares.tcl) 2>&1 | tee $(BACKEND_DIR)/logs/cell_shares.log; \
	    exit $${PIPESTATUS[0]}

pce_lane-own-checks: pce_lane-clock-report pce_lane-cell-shares

# Each check must fail on limits that the lane cannot meet. This target
# passes only when both do.
pce_lane-own-checks-fail: pce_lane-final
	@if INSERTION_LIMIT_PS=100 SKEW_LIMIT_PS=5 $(call backend_openroad,scripts/clock_report.tcl) \
	    > $(BACKEND_DIR)/logs/clock_report_bad.log 2>&1; then \
	    echo "clock_report passed limits of 100 ps and 5 ps"; exit 1; fi
	@grep '^FAIL' $(BACKEND_DIR)/logs/clock_report_bad.log
	@if SLVT_LIMIT_PCT=-1 HOLD_BUFFER_LIMIT_PCT=0 $(call backend_openroad,scripts/cell_shares.tcl) \
	    > $(BACKEND_DIR)/logs/cell_shares_bad.log 2>&1; then \
	    echo "cell_shares passed limits of -1% and 0%"; exit 1; fi
	@grep '^FAIL' $(BACKEND_DIR)/logs/cell_shares_bad.log
	@echo "both own checks failed on the bad limits, as they must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

pce_lane-signoff: pce_lane-final
	signoff run signoff/pce_lane.toml -j 7 --out build/signoff/pce_lane.full
