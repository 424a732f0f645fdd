# Ondesa-LCP build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3

.PHONY: all cases model ci check-floorplan check-floorplan-selftest runs-pictures

all: place-cam place-top

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_top_cases.py

# Check the protocol models (needs rumur, outside CI)
model:
	$(MAKE) -C model/murphi

include flow/flow.mk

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

# Run the CI checks
ci:
	THREADS=$(THREADS) bash checks/ci.sh

# Copy small layout pictures into runs/ for the record
runs-pictures: $(CAM)/reports/place.png $(TOP)/reports/place.png
	convert $(CAM)/reports/place.png -resize 360x -colors 64 runs/lcp_cam_place.png
	convert $(TOP)/reports/place.png -resize 640x -colors 64 runs/lcp_top_place.png
