# ============================================================================
# Makefile
# Build, test and sign-off targets of Bajada-PCE
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 8
export NUM_CORES

.PHONY: all ci bench mutants model xcheck scan-shift pictures clean

all: ci

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/pce.toml --only lock,design,bench --out build/signoff/pce.bench
	signoff run signoff/pce_lane.toml --only lock,design,bench --out build/signoff/pce_lane.bench

mutants:
	signoff run signoff/pce.toml --only mutants --out build/signoff/pce.mutants

model:
	model/run.sh

xcheck:
	scripts/xcheck.sh

scan-shift:
	scripts/scan_shift.sh pce_lane build/pce_lane/4_place.odb
	scripts/scan_shift.sh pce build/pce/4_place.odb

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

pictures:
	echo 'read_db build/pce_lane/4_place.odb; write_def build/pce_lane/4_place.def' | openroad -no_init -no_splash -exit
	echo 'read_db build/pce/4_place.odb; write_def build/pce/4_place.def' | openroad -no_init -no_splash -exit
	$(PYTHON_EXE) scripts/layout_png.py build/pce_lane/4_place.def runs/pce_lane_place.png $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_png.py build/pce/4_place.def runs/pce_place.png $(PICTURE_LEFS) build/pce_lane/views/pce_lane.lef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

clean:
	rm -rf build/pce build/pce_lane build/signoff

include flow/flow.mk
-include flow/backend.mk
-include flow/pce_backend.mk
-include flow/signoff.mk
-include flow/handoff.mk
