# Ondesa-LCP build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3

.PHONY: all cases model ci ci-signoff ci-early test clean-signoff

all: place-cam place-top

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_top_cases.py

# Check the protocol models (needs rumur, outside CI)
model:
	$(MAKE) -C model/murphi

include flow/flow.mk
