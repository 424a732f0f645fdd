# Ondesa-LCP build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3

.PHONY: all cases model ci check-floorplan check-floorplan-selftest runs-pictures signoff
.PHONY: check-scan-chains check-scan-chains-selftest check-scan-shift check-scan-shift-selftest
.PHONY: check-reset-x check-reset-x-selftest check-mbist-sim check-mbist-sim-selftest

all: place-cam place-top

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_top_cases.py

# Check the protocol models (needs rumur, outside CI)
model:
	$(MAKE) -C model/murphi

include flow/flow.mk
include checks/checks.mk

# Hold the placed partition to its floorplan and scan rules
check-floorplan: $(CAM)/place.odb
	LEVEL=lcp_cam DATABASE=$(CAM)/place.odb $(OPENROAD) -no_init -exit checks/floorplan.tcl

# Show that the floorplan check fails on a broken floorplan
check-floorplan-selftest: $(CAM)/place.odb
	mkdir -p build/ci
	DATABASE=$(CAM)/place.odb BAD_DATABASE=build/ci/floorplan_bad.odb $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl
	if LEVEL=lcp_cam DATABASE=build/ci/floorplan_bad.odb $(OPENROAD) -no_init -exit checks/floorplan.tcl; then \
	    echo "floorplan selftest: FAIL, the broken floorplan passed"; exit 1; \
	else \
	    echo "floorplan selftest: PASS, the broken floorplan was refused"; \
	fi

# Follow every scan chain through each level's final database, and shift patterns through the final netlists
# against the chain definitions
check-scan-chains:
	LEVEL=lcp_cam DATABASE=$(CAM)/final.odb $(OPENROAD) -threads 1 -no_init -exit checks/scan_chains.tcl
	LEVEL=lcp_top DATABASE=$(TOP)/final.odb $(OPENROAD) -threads 1 -no_init -exit checks/scan_chains.tcl

check-scan-chains-selftest:
	LEVEL=lcp_cam DATABASE=$(CAM)/final.odb tests/cases/scan/selftest.sh chains

check-scan-shift: scan-definitions
	$(PYTHON) checks/scan_shift/run.py --level lcp_cam --threads $(THREADS) --netlist $(CAM)/final.v \
	    --definitions $(CAM)/scan_definitions.txt --work $(BUILD_DIR)/check_scan/shift_lcp_cam
	$(PYTHON) checks/scan_shift/run.py --level lcp_top --threads $(THREADS) --netlist $(TOP)/final.v \
	    --partition-netlist $(CAM)/final.v --definitions $(TOP)/scan_definitions.txt \
	    --work $(BUILD_DIR)/check_scan/shift_lcp_top

check-scan-shift-selftest: scan-definitions
	LEVEL=lcp_cam NETLIST=$(CAM)/final.v DEFINITIONS=$(CAM)/scan_definitions.txt \
	    SHIFT_WORK=$(BUILD_DIR)/check_scan/shift_lcp_cam THREADS=$(THREADS) tests/cases/scan/selftest.sh shift

# Check that no control output is unknown after reset, and run the memory test on the final netlists
check-reset-x:
	sim/reset_x/run.sh

check-reset-x-selftest:
	sim/reset_x/run.sh selftest

MBIST_INPUTS = THREADS=$(THREADS) CAM_NETLIST=$(CAM)/final.v TOP_NETLIST=$(TOP)/final.v SIM_DIR=$(BUILD_DIR)/sim/mbist

check-mbist-sim:
	$(MBIST_INPUTS) sim/mbist/run.sh

check-mbist-sim-selftest:
	$(MBIST_INPUTS) sim/mbist/run.sh selftest

# Rebuild both levels to GDS, run the sign-off command on each, then the project's own checks and their self-tests.
# This runs outside CI, and each failing step is reported and counted.
OWN_CHECKS := check-scan-chains check-scan-shift check-reset-x check-mbist-sim checks \
	check-scan-chains-selftest check-scan-shift-selftest check-reset-x-selftest check-mbist-sim-selftest checks-selftest

signoff:
	OWN_CHECKS="$(OWN_CHECKS)" THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) bash checks/signoff.sh

# Run the CI checks, with THREADS as the cores of the whole machine, which checks/ci.sh shares out
ci: THREADS = 15
ci:
	THREADS=$(THREADS) bash checks/ci.sh

# Copy small layout pictures into runs/ for the record
runs-pictures: $(CAM)/reports/place.png $(TOP)/reports/place.png $(TOP)/reports/final_routed.png
	convert $(CAM)/reports/place.png -resize 360x -colors 64 runs/lcp_cam_place.png
	convert $(TOP)/reports/place.png -resize 640x -colors 64 runs/lcp_top_place.png
	convert $(TOP)/reports/final_routed.png -resize 640x -colors 64 runs/lcp_top_final.png
