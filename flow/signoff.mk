# ============================================================================
# signoff.mk
# Full sign-off of both levels and the project's checks
# ============================================================================

SIGNOFF_JOBS    ?= $(NUM_CORES)
SIGNOFF_LOGS    := build/own_checks/signoff
CHECK_THREADS   := 2
CHECK_TIMEOUT   ?= 21600
CHECK_FLOW_HOME ?= /opt/orfs/flow
CHECK_RESULTS   := $(SIGNOFF_LOGS)/results.txt

# The lane that the block was assembled from. Its views follow the block
# flow's LANE_VIEW_DIR, and its database is named here, because the views
# folder holds none.
SIGNOFF_LANE_DB ?= build/pce_lane/6_final.odb

check_openroad = FLOW_HOME=$(CHECK_FLOW_HOME) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
check_sta      = FLOW_HOME=$(CHECK_FLOW_HOME) sta -no_splash -exit -threads $(CHECK_THREADS)

# $(call check_step,NAME,COMMAND) runs COMMAND under a time limit with its
# output in $(SIGNOFF_LOGS)/NAME.log, and records PASS or FAIL. A failure
# never stops the run, so that every later check is still reported.
define check_step
	@echo "signoff: $(1)"
	@start=$$(date +%s); \
	( timeout $(CHECK_TIMEOUT) bash -c '$(2)' ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	tail -n 4 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-4s %-20s exit %3d  %6d s  %s\n' $$verdict $(1) $$status $$(( $$(date +%s) - start )) $(SIGNOFF_LOGS)/$(1).log >> $(CHECK_RESULTS)
endef

# $(call signoff_run,CONFIG,OUT) passes only on a last line that starts with
# SIGNOFF PASS, which the command follows with the level and its counts.
# OPEN and PARTIAL exit with 0 too, but neither is a sign-off.
signoff_run = set -o pipefail; signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) 2>&1 | tee /dev/stderr | tail -n 1 | grep -qE "^SIGNOFF PASS( |$$)"

SIGNOFF_LANE_CHECKS  := signoff_pce_lane cell_shares_pce_lane clock_report_pce_lane scan_shift_pce_lane xcheck
SIGNOFF_BLOCK_CHECKS := signoff_pce flat_timing flat_clocks final_layout cell_shares_pce scan_shift_pce
SIGNOFF_CHECKS       := $(SIGNOFF_LANE_CHECKS) $(SIGNOFF_BLOCK_CHECKS)

.PHONY: signoff signoff-checks signoff-lane-checks signoff-block-checks signoff-summary own-checks-fail \
    $(addprefix check-,$(SIGNOFF_CHECKS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The lane's checks run beside the block's build, with their output held
# until the build ends, and the block's checks then run side by side. The
# block's run must follow the lane's, whose results its levels check reads.
signoff: pce_lane-views-final
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(CHECK_RESULTS)
	@$(MAKE) --no-print-directory signoff-lane-checks > $(SIGNOFF_LOGS)/lane_checks.out 2>&1 & \
	lane=$$!; \
	$(MAKE) --no-print-directory pce-final pce-views-final; \
	build=$$?; \
	wait $$lane; \
	cat $(SIGNOFF_LOGS)/lane_checks.out; \
	[ $$build -eq 0 ]
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_BLOCK_CHECKS)) signoff-block-checks
	@$(MAKE) --no-print-directory signoff-summary

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(CHECK_RESULTS)
	@$(MAKE) --no-print-directory signoff-lane-checks
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_BLOCK_CHECKS)) signoff-block-checks
	@$(MAKE) --no-print-directory signoff-summary

signoff-lane-checks: $(addprefix check-,$(SIGNOFF_LANE_CHECKS))

signoff-block-checks: $(addprefix check-,$(SIGNOFF_BLOCK_CHECKS))

# Lane
check-signoff_pce_lane:
	$(call check_step,signoff_pce_lane,$(call signoff_run,signoff/pce_lane.toml,build/signoff/pce_lane))

check-cell_shares_pce_lane:
	$(call check_step,cell_shares_pce_lane,DB=$(SIGNOFF_LANE_DB) LEVEL=pce_lane BUILD_DIR=build/pce_lane $(check_openroad) scripts/cell_shares.tcl)

check-clock_report_pce_lane:
	$(call check_step,clock_report_pce_lane,DB=$(SIGNOFF_LANE_DB) LEVEL=pce_lane BUILD_DIR=build/pce_lane $(check_openroad) scripts/clock_report.tcl)

check-scan_shift_pce_lane:
	$(call check_step,scan_shift_pce_lane,scripts/scan_shift.sh pce_lane $(SIGNOFF_LANE_DB))

check-xcheck:
	$(call check_step,xcheck,scripts/xcheck.sh)

# Block
check-signoff_pce:
	$(call check_step,signoff_pce,$(call signoff_run,signoff/pce.toml,build/signoff/pce))

check-flat_timing:
	$(call check_step,flat_timing,$(check_sta) scripts/flat_timing.tcl)

check-flat_clocks:
	$(call check_step,flat_clocks,$(check_sta) scripts/flat_clocks.tcl)

check-final_layout:
	$(call check_step,final_layout,LANE_DB=$(SIGNOFF_LANE_DB) $(check_openroad) scripts/check_final_layout.tcl)

check-cell_shares_pce:
	$(call check_step,cell_shares_pce,LANE_DB=$(SIGNOFF_LANE_DB) LEVEL=pce BUILD_DIR=build/pce $(check_openroad) scripts/cell_shares.tcl)

check-scan_shift_pce:
	$(call check_step,scan_shift_pce,scripts/scan_shift.sh pce build/pce/6_final.odb)

# Summary in a fixed order. A check with no result line counts as failed.
signoff-summary:
	@echo ""
	@echo "Sign-off summary"
	@passed=0; failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    line=$$(grep -E "^(PASS|FAIL) +$$check " $(CHECK_RESULTS)); \
	    case "$$line" in \
	        PASS*) passed=$$((passed + 1)); echo "$$line" ;; \
	        FAIL*) failed=$$((failed + 1)); echo "$$line" ;; \
	        *) failed=$$((failed + 1)); printf 'FAIL %-20s no result\n' $$check ;; \
	    esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ "$$failed" -ne 0 ] || [ "$$passed" -eq 0 ]; then echo "MAKE SIGNOFF FAIL"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# ----------------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------------

# Each new check is run once with limits that the design cannot meet, or on
# a damaged copy of an input, and must then fail on that item itself. A
# check that fails for another reason, such as a missing input, does not
# count. The flat sessions are cut to one mode and corner to save time.
BAD_DIR := build/own_checks/bad

# $(call must_fail,NAME,PATTERN,COMMAND) passes when COMMAND exits nonzero
# and its output has a line that matches PATTERN.
define must_fail
	@echo "own-checks-fail: $(1)"
	@( bash -c '$(3)' ) > $(BAD_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -E '$(2)' $(BAD_DIR)/$(1).log; then \
	    echo "PASS $(1) failed as it must (exit $$status)" | tee -a $(BAD_DIR)/results.txt; \
	else \
	    tail -n 8 $(BAD_DIR)/$(1).log; \
	    echo "FAIL $(1) did not fail on its bad input (exit $$status)" | tee -a $(BAD_DIR)/results.txt; \
	fi
endef

# The damaged lane netlist names a cell that the kit does not have.
BAD_LANE_VIEWS := $(if $(FLAT_LANE_VIEWS),$(FLAT_LANE_VIEWS),$(LANE_VIEW_DIR))

own-checks-fail:
	@mkdir -p $(BAD_DIR)
	@: > $(BAD_DIR)/results.txt
	$(call must_fail,flat_timing_limit,^FAIL func_SS_setup +WNS .* against 10000,\
	    FLAT_OUT=$(BAD_DIR)/flat_limit FLAT_CORNERS=SS FLAT_MODES=func FLAT_SLACK_LIMIT_PS=10000 \
	    $(check_sta) scripts/flat_timing.tcl)
	@sed -E '0,/^ *INVx[0-9]+_ASAP7_75t_[A-Z]+ /s//  INVx99_ASAP7_75t_R /' $(BAD_LANE_VIEWS)/pce_lane.v > $(BAD_DIR)/pce_lane_damaged.v
	$(call must_fail,flat_timing_damaged_lane,^FAIL func_SS_session +[0-9]+ cells without a Liberty view,\
	    FLAT_OUT=$(BAD_DIR)/flat_damaged FLAT_CORNERS=SS FLAT_MODES=func FLAT_LANE_NETLIST=$(BAD_DIR)/pce_lane_damaged.v \
	    $(check_sta) scripts/flat_timing.tcl)
	$(call must_fail,flat_clocks_limit,^FAIL insertion +[0-9.]+ ps against 100,\
	    FLAT_OUT=$(BAD_DIR)/flat_clocks FLAT_INSERTION_LIMIT_PS=100 FLAT_LOCAL_SKEW_LIMIT_PS=5 FLAT_BLOCK_SKEW_LIMIT_PS=5 \
	    $(check_sta) scripts/flat_clocks.tcl)
	$(call must_fail,final_layout_limit,^FAIL channel_width +[0-9]+ channels.*against 1.0 um,\
	    LANE_DB=$(SIGNOFF_LANE_DB) UTILIZATION_LIMIT_PCT=10 CHANNEL_LIMIT_UM=1 $(check_openroad) scripts/check_final_layout.tcl)
	$(call must_fail,cell_shares_limit,^FAIL slvt_share_pce +[0-9]+ of [0-9]+ cells,\
	    LANE_DB=$(SIGNOFF_LANE_DB) SLVT_LIMIT_PCT=-1 HOLD_BUFFER_LIMIT_PCT=0 LEVEL=pce BUILD_DIR=build/pce $(check_openroad) scripts/cell_shares.tcl)
	$(call must_fail,flat_clocks_limit_ff,^FAIL .*skew.* against 5,\
	    FLAT_OUT=$(BAD_DIR)/flat_clocks_ff FLAT_CORNERS=FF FLAT_INSERTION_LIMIT_PS=100 FLAT_LOCAL_SKEW_LIMIT_PS=5 FLAT_BLOCK_SKEW_LIMIT_PS=5 \
	    $(check_sta) scripts/flat_clocks.tcl)
	$(call must_fail,scan_shift_cut_chain,^SCAN FAIL,\
	    SCAN_OUT=$(BAD_DIR)/scan_cut SCAN_CUT=5 scripts/scan_shift.sh pce_lane $(SIGNOFF_LANE_DB))
	$(call must_fail,scan_enable_pulse,Assertion failed in [^:]*functional_mode,\
	    build/signoff/pce/bench/obj/bench +test=workload +scan_pulse=3000 +period_ns=0.889)
	$(call must_fail,check_budgets_changed,^FAIL func_spine_input_max,\
	    sed -E "s/-max [0-9.]+ (\$$spine_inputs)/-max 1 \1/" constraints/pce_lane_func.sdc > $(BAD_DIR)/pce_lane_func_changed.sdc && \
	    python3 scripts/check_budgets.py --func-sdc $(BAD_DIR)/pce_lane_func_changed.sdc)
	@cat $(BAD_DIR)/results.txt
	@if grep -q '^FAIL' $(BAD_DIR)/results.txt; then echo "OWN CHECKS FAIL: a check passed a bad input"; exit 1; fi
	@echo "OWN CHECKS PASS: every new check failed on its bad input"

# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------

# The budget table of the integration notes against the lane's SDCs, then
# against a copy of the functional SDC with the spine input budget changed,
# on which the check must fail.
BUDGET_DIR ?= build/own_checks/budgets

.PHONY: check-budgets

check-budgets:
	python3 scripts/check_budgets.py
	@mkdir -p $(BUDGET_DIR)
	sed -E 's/-max [0-9.]+ (\$$spine_inputs)/-max 1 \1/' constraints/pce_lane_func.sdc > $(BUDGET_DIR)/pce_lane_func_changed.sdc
	@if cmp -s constraints/pce_lane_func.sdc $(BUDGET_DIR)/pce_lane_func_changed.sdc; then \
	    echo "FAIL check_budgets: the copy has no spine input budget to change"; exit 1; \
	fi
	@python3 scripts/check_budgets.py --func-sdc $(BUDGET_DIR)/pce_lane_func_changed.sdc > $(BUDGET_DIR)/changed.log; \
	status=$$?; \
	grep '^FAIL' $(BUDGET_DIR)/changed.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL func_spine_input_max ' $(BUDGET_DIR)/changed.log; then \
	    echo "PASS check_budgets failed on the changed budget as it must (exit $$status)"; \
	else \
	    echo "FAIL check_budgets did not fail on the changed budget (exit $$status)"; exit 1; \
	fi
