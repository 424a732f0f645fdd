# Hand-off views and scan chain definitions

# This makefile holds no stage rules, so it never starts a stage: every final file is an input, and a missing one
# stops the run. The views that it writes itself depend on those files only.

SHELL := /bin/bash
BUILD_DIR ?= build
THREADS ?= 4
OPENROAD ?= openroad
FLOW_DIR ?= flow
CAM := $(BUILD_DIR)/lcp_cam
TOP := $(BUILD_DIR)/lcp_top
HANDOFF := $(BUILD_DIR)/handoff
LEVELS := lcp_cam lcp_top
CORNERS := ss ff tt
MODES := func shift capture mbist

# Final files of both levels, written by the flow's final stage and stream-out
FINAL_FILES := final.odb final.v final.spef final.gds

.PHONY: handoff scan-definitions inputs-scan inputs-handoff

# Keep the views that pattern rules write in the level's folder, which make would otherwise remove as intermediate
.SECONDARY:

# Stop on missing inputs, naming every one
define require
	@missing=""; \
	for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    echo "handoff: missing input$$missing"; \
	    echo "handoff: run the flow through the final stage and GDS of both levels first (make gds-cam gds-top)"; \
	    exit 1; \
	fi
endef

# Run one OpenROAD session: level, constraints, script, log name and any extra settings
define session
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "handoff: $(notdir $(3)) on $(1), log in $(BUILD_DIR)/$(1)/logs/$(4).log"
	@set -o pipefail; $(5) FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD_DIR)/$(1) FLOW_SDC=$(2) FLOW_THREADS=$(THREADS) \
	FLOW_DIR=$(FLOW_DIR) FLOW_PARTITION_VIEWS=$(CAM) \
	$(OPENROAD) -threads $(THREADS) -no_init -exit $(3) > $(BUILD_DIR)/$(1)/logs/$(4).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/$(1)/logs/$(4).log; echo "handoff: $(4) on $(1) failed"; exit 1; }
endef

# Scan chain definitions, traced through each level's final database
scan-definitions: inputs-scan $(CAM)/scan_definitions.txt $(TOP)/scan_definitions.txt

inputs-scan:
	$(call require,$(CAM)/final.odb $(CAM)/final.spef $(TOP)/final.odb)

$(CAM)/scan_definitions.txt: $(CAM)/final.odb $(FLOW_DIR)/common/scan_def.tcl
	$(call session,lcp_cam,constraints/lcp_cam/shift.sdc,$(FLOW_DIR)/common/scan_def.tcl,scan_def,\
	FLOW_CORNERS=ss SCAN_DEFINITIONS=$@)
	@tail -1 $(CAM)/logs/scan_def.log

$(TOP)/scan_definitions.txt: $(TOP)/final.odb $(CAM)/scan_definitions.txt $(CAM)/lcp_cam_ss.lib \
	$(FLOW_DIR)/common/scan_def.tcl
	$(call session,lcp_top,constraints/lcp_top/shift.sdc,$(FLOW_DIR)/common/scan_def.tcl,scan_def,\
	FLOW_CORNERS=ss SCAN_DEFINITIONS=$@ PARTITION_DEFINITIONS=$(CAM)/scan_definitions.txt)
	@tail -1 $(TOP)/logs/scan_def.log

# Abstract and timing views, one corner a session so each view keeps its own. The ss session also writes the LEF.
$(CAM)/lcp_cam_%.lib: $(CAM)/final.odb $(CAM)/final.spef $(FLOW_DIR)/common/abstract.tcl
	$(call session,lcp_cam,constraints/lcp_cam/views.sdc,$(FLOW_DIR)/common/abstract.tcl,abstract_$*,FLOW_CORNERS=$*)

$(TOP)/lcp_top_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(CAM)/lcp_cam_%.lib $(FLOW_DIR)/common/abstract.tcl
	$(call session,lcp_top,constraints/lcp_top/views.sdc,$(FLOW_DIR)/common/abstract.tcl,abstract_$*,FLOW_CORNERS=$*)

# Copies of the final files, and views written from them. ASAP7 has one extraction rule set, so every corner takes
# the same parasitics.
define level_rules
$$(HANDOFF)/$(1)/$(1).gds: $$(BUILD_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1).v: $$(BUILD_DIR)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1)_physical.v: $$(BUILD_DIR)/$(1)/final.odb $$(FLOW_DIR)/common/write_netlist.tcl
	@mkdir -p $$(@D)
	$$(call session,$(1),constraints/$(1)/func.sdc,$$(FLOW_DIR)/common/write_netlist.tcl,handoff_netlist,\
	FLOW_CORNERS=ss NETLIST_OUT=$$@)

$$(HANDOFF)/$(1)/$(1).lef: $$(BUILD_DIR)/$(1)/$(1)_ss.lib
	@mkdir -p $$(@D)
	@test -s $$(BUILD_DIR)/$(1)/$(1).lef || { echo "handoff: the ss view session wrote no $(1).lef"; exit 1; }
	cp $$(BUILD_DIR)/$(1)/$(1).lef $$@

$$(HANDOFF)/$(1)/$(1)_%.lib: $$(BUILD_DIR)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1)_%.spef: $$(BUILD_DIR)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1)_%.sdc: $$(BUILD_DIR)/$(1)/final.odb $$(wildcard constraints/$(1)/*.sdc) \
	$$(FLOW_DIR)/common/write_sdc.tcl
	@mkdir -p $$(@D)
	$$(call session,$(1),constraints/$(1)/$$*.sdc,$$(FLOW_DIR)/common/write_sdc.tcl,handoff_$$*,\
	FLOW_CORNERS=ss SDC_OUT=$$@)

$$(HANDOFF)/$(1)/$(1)_scan_definitions.txt: $$(BUILD_DIR)/$(1)/scan_definitions.txt
	@mkdir -p $$(@D)
	cp $$< $$@

LEVEL_FILES_$(1) := $$(addprefix $$(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v _scan_definitions.txt \
	$$(foreach corner,$$(CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$$(MODES),_$$(mode).sdc))
HANDOFF_FILES += $$(LEVEL_FILES_$(1))

# Hand off one level alone, for example a signed-off partition ahead of its top
.PHONY: handoff-$(1)
handoff-$(1):
	$$(call require,$$(addprefix $$(BUILD_DIR)/$(1)/,$$(FINAL_FILES)) $$(foreach mode,$$(MODES),constraints/$(1)/$$(mode).sdc))
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$(LEVEL_FILES_$(1))
	@for file in $$(LEVEL_FILES_$(1)); do \
	    printf "handoff: wrote %-60s %12s bytes\n" $$$$file $$$$(stat -c %s $$$$file); \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

inputs-handoff:
	$(call require,$(foreach level,$(LEVELS),$(addprefix $(BUILD_DIR)/$(level)/,$(FINAL_FILES))) \
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),constraints/$(level)/$(mode).sdc)))

# Collect the views of both levels and list them
handoff: inputs-handoff $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do \
	    printf "handoff: wrote %-60s %12s bytes\n" $$file $$(stat -c %s $$file); \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), each corner's SPEF from the one extraction of the level"
