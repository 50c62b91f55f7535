# ============================================================================
# flow.mk
# Implementation stages of both levels through placement
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(NUM_CORES)),$(NUM_CORES),8)

# DFFHQx4 has no scan twin, and the platform resets this list, so it is
# given on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL_SOURCES := $(wildcard rtl/*.v rtl/*.vh)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call stage,LEVEL,RESULT,INPUTS,COMMAND) runs COMMAND when RESULT is
# missing or when the content of INPUTS differs from the last run. The
# hash of the inputs is kept in build/LEVEL/stamps, so dates never matter.
define stage
	@mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/stamps
	@sum=$$(cat $(3) | sha256sum | cut -c1-64) || exit 1; \
	if [ -e build/$(1)/$(2) ] && [ "$$sum" = "$$(cat build/$(1)/stamps/$(subst /,_,$(2)) 2>/dev/null)" ]; then \
	    echo "$(1): $(2) is up to date"; \
	else \
	    rm -f build/$(1)/stamps/$(subst /,_,$(2)); \
	    echo "$(1): making $(2)"; \
	    start=$$(date +%s); \
	    ( $(4) ) > build/$(1)/logs/$(subst /,_,$(2)).log 2>&1 || { tail -40 build/$(1)/logs/$(subst /,_,$(2)).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(subst /,_,$(2)).log"; exit 1; }; \
	    echo "$(1): $(2) took $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > build/$(1)/stamps/$(subst /,_,$(2)); \
	fi
endef

# $(call openroad,LEVEL,SCRIPT)
openroad = LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_HOME=$(FLOW_HOME) \
    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/$(2)

# $(call orfs_synth,LEVEL) runs ORFS synthesis alone and keeps its netlist.
orfs_synth = rm -rf build/$(1)/orfs && \
    $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
        WORK_HOME=$(CURDIR)/build/$(1)/orfs \
        NUM_CORES=$(FLOW_THREADS) \
        DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth && \
    cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/1_synth.v && \
    cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/reports/1_synth_stat.txt

STAGE_COMMON := flow/common.tcl

.PHONY: pce_lane-synth pce_lane-floorplan pce_lane-pdn pce_lane-scan \
        pce_lane-global pce_lane-stitch pce_lane-legal pce_lane-place \
        pce_lane-views pce_lane-check pce_lane-floorplan-check \
        pce-synth pce-floorplan pce-pdn pce-scan pce-global pce-stitch \
        pce-legal pce-place pce-check pce-floorplan-check \
        floorplan-check-fails ci-lane place-lane place-pce

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

LANE_SETTINGS := flow/pce_lane_settings.tcl $(STAGE_COMMON)
LANE_SDC      := constraints/pce_lane_func.sdc

pce_lane-synth:
	$(call stage,pce_lane,1_synth.v,$(RTL_SOURCES) flow/pce_lane/config.mk $(LANE_SDC),$(call orfs_synth,pce_lane))

pce_lane-floorplan: pce_lane-synth
	$(call stage,pce_lane,2_floorplan.odb,build/pce_lane/1_synth.v $(LANE_SETTINGS) $(LANE_SDC) flow/pce_lane_floorplan.tcl,$(call openroad,pce_lane,pce_lane_floorplan.tcl))

pce_lane-pdn: pce_lane-floorplan
	$(call stage,pce_lane,3_pdn.odb,build/pce_lane/2_floorplan.odb $(LANE_SETTINGS) flow/pce_lane_pdn.tcl,$(call openroad,pce_lane,pce_lane_pdn.tcl))

pce_lane-scan: pce_lane-pdn
	$(call stage,pce_lane,3_scan.odb,build/pce_lane/3_pdn.odb $(LANE_SETTINGS) $(LANE_SDC) flow/scan_swap.tcl,$(call openroad,pce_lane,scan_swap.tcl))

pce_lane-global: pce_lane-scan
	$(call stage,pce_lane,4_1_global.odb,build/pce_lane/3_scan.odb $(LANE_SETTINGS) $(LANE_SDC) flow/global_place.tcl,$(call openroad,pce_lane,global_place.tcl))

pce_lane-stitch: pce_lane-global
	$(call stage,pce_lane,4_2_scan.odb,build/pce_lane/4_1_global.odb $(LANE_SETTINGS) $(LANE_SDC) flow/scan_stitch.tcl,$(call openroad,pce_lane,scan_stitch.tcl))

pce_lane-legal: pce_lane-stitch
	$(call stage,pce_lane,4_3_legal.odb,build/pce_lane/4_2_scan.odb $(LANE_SETTINGS) $(LANE_SDC) flow/legalize.tcl,$(call openroad,pce_lane,legalize.tcl))

pce_lane-place: pce_lane-legal
	$(call stage,pce_lane,4_place.odb,build/pce_lane/4_3_legal.odb $(LANE_SETTINGS) $(LANE_SDC) flow/repair_timing.tcl,$(call openroad,pce_lane,repair_timing.tcl))

# Abstract and one timing view a corner, each corner in its own session.
pce_lane-views: pce_lane-place
	$(call stage,pce_lane,views_place/pce_lane.lef,build/pce_lane/4_place.odb $(LANE_SETTINGS) $(LANE_SDC) flow/lane_views.tcl,\
	    VIEW_CORNER=SS $(call openroad,pce_lane,lane_views.tcl) && \
	    VIEW_CORNER=TT $(call openroad,pce_lane,lane_views.tcl) && \
	    VIEW_CORNER=FF $(call openroad,pce_lane,lane_views.tcl))

# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies, on the legalized lane.
pce_lane-check: pce_lane-legal
	$(call stage,pce_lane,4_3_checks.rpt,build/pce_lane/4_3_legal.odb $(LANE_SETTINGS) $(LANE_SDC) flow/check_placed.tcl,\
	    PLACED=build/pce_lane/4_3_legal.odb $(call openroad,pce_lane,check_placed.tcl))

pce_lane-floorplan-check: pce_lane-legal
	PLACED=build/pce_lane/4_3_legal.odb SETTINGS=flow/pce_lane_settings.tcl \
	    LEVEL=pce_lane BUILD_DIR=build/pce_lane FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The floorplan check must fail on a copy of the settings with the SRAMs
# turned. This target passes only when it does.
floorplan-check-fails: pce_lane-legal
	@if PLACED=build/pce_lane/4_3_legal.odb SETTINGS=tests/cases/pce_lane_settings_turned_srams.tcl \
	    LEVEL=pce_lane BUILD_DIR=build/pce_lane FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	    > build/pce_lane/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a wrong SRAM orientation"; exit 1; \
	else \
	    grep -E '^FAIL' build/pce_lane/logs/check_floorplan_bad.log; \
	    echo "check_floorplan failed on the bad settings, as it must"; \
	fi

ci-lane: pce_lane-check pce_lane-floorplan-check floorplan-check-fails

place-lane: pce_lane-place

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

PCE_SETTINGS := flow/pce_settings.tcl $(STAGE_COMMON)
PCE_SDC      := constraints/pce_func.sdc

# The block reads the routed lane's views. CI, which stops at placement,
# gives the placed lane's views instead.
LANE_VIEW_DIR    ?= build/pce_lane/views
LANE_VIEW_TARGET ?= pce_lane-views-final
LANE_VIEWS       := $(LANE_VIEW_DIR)/pce_lane.lef $(LANE_VIEW_DIR)/pce_lane_slow.lib
export LANE_VIEW_DIR

pce-synth: $(LANE_VIEW_TARGET)
	$(call stage,pce,1_synth.v,$(RTL_SOURCES) flow/pce/config.mk $(PCE_SDC) $(LANE_VIEWS),\
	    export LANE_VIEWS=$(CURDIR)/$(LANE_VIEW_DIR) && $(call orfs_synth,pce))

pce-floorplan: pce-synth
	$(call stage,pce,2_floorplan.odb,build/pce/1_synth.v $(PCE_SETTINGS) $(PCE_SDC) $(LANE_VIEWS) flow/pce_floorplan.tcl,$(call openroad,pce,pce_floorplan.tcl))

pce-pdn: pce-floorplan
	$(call stage,pce,3_pdn.odb,build/pce/2_floorplan.odb $(PCE_SETTINGS) flow/pce_pdn.tcl,$(call openroad,pce,pce_pdn.tcl))

pce-scan: pce-pdn
	$(call stage,pce,3_scan.odb,build/pce/3_pdn.odb $(PCE_SETTINGS) $(PCE_SDC) flow/scan_swap.tcl,$(call openroad,pce,scan_swap.tcl))

pce-global: pce-scan
	$(call stage,pce,4_1_global.odb,build/pce/3_scan.odb $(PCE_SETTINGS) $(PCE_SDC) flow/global_place.tcl,$(call openroad,pce,global_place.tcl))

pce-stitch: pce-global
	$(call stage,pce,4_2_scan.odb,build/pce/4_1_global.odb $(PCE_SETTINGS) $(PCE_SDC) flow/scan_stitch.tcl,$(call openroad,pce,scan_stitch.tcl))

pce-legal: pce-stitch
	$(call stage,pce,4_3_legal.odb,build/pce/4_2_scan.odb $(PCE_SETTINGS) $(PCE_SDC) flow/legalize.tcl,$(call openroad,pce,legalize.tcl))

pce-place: pce-legal
	$(call stage,pce,4_place.odb,build/pce/4_3_legal.odb $(PCE_SETTINGS) $(PCE_SDC) flow/repair_timing.tcl,$(call openroad,pce,repair_timing.tcl))

pce-check: pce-legal
	$(call stage,pce,4_3_checks.rpt,build/pce/4_3_legal.odb $(PCE_SETTINGS) $(PCE_SDC) flow/check_placed.tcl,\
	    PLACED=build/pce/4_3_legal.odb $(call openroad,pce,check_placed.tcl))

pce-floorplan-check: pce-legal
	PLACED=build/pce/4_3_legal.odb SETTINGS=flow/pce_settings.tcl \
	    LEVEL=pce BUILD_DIR=build/pce FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

place-pce: pce-place
