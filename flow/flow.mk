# Implementation flow, synthesis through placement

FLOW_DIR := flow
BUILD_DIR ?= build
THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
CORE_PERIOD_PS ?= 1000
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# RTL lists come from the design files
design_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))
CAM_RTL ?= $(call design_files,lcp_cam)
TOP_RTL ?= $(or $(call design_files,lcp_top),$(wildcard rtl/common/*.sv rtl/cam/*.sv rtl/top/*.sv))
CAM_SDC ?= constraints/lcp_cam/func.sdc
TOP_SDC ?= constraints/lcp_top/func.sdc

CAM := $(BUILD_DIR)/lcp_cam
TOP := $(BUILD_DIR)/lcp_top
COMMON_TCL := $(addprefix $(FLOW_DIR)/common/,setup.tcl libraries.tcl procs.tcl)
SYNTH_TCL := $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/common/libraries.tcl
CAM_SETUP := $(COMMON_TCL) $(FLOW_DIR)/lcp_cam/setup.tcl $(wildcard $(dir $(CAM_SDC))*.sdc)

# The top reads the routed partition's views, or with CAM_VIEWS=cts those of its clock-tree stage, which let the top
# start before the partition is routed
CAM_VIEWS ?= final
CAM_VIEW_DIR := $(if $(filter final,$(CAM_VIEWS)),$(CAM),$(CAM)/views_$(CAM_VIEWS))
TOP_SETUP := $(COMMON_TCL) $(FLOW_DIR)/lcp_top/setup.tcl $(wildcard $(dir $(TOP_SDC))*.sdc) \
	$(CAM_VIEW_DIR)/lcp_cam.lef $(CAM_VIEW_DIR)/lcp_cam_ss.lib $(CAM_VIEW_DIR)/lcp_cam_ff.lib

# Rehash a stage's inputs, and touch the hash only when their content changed
define hash_inputs
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D)/$(basename $(@F)) changed"; fi
endef

# Run one OpenROAD session: level, constraints, script, log name and any extra settings
define run_openroad
	set -o pipefail; $(5) FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD_DIR)/$(1) FLOW_SDC=$(2) FLOW_THREADS=$(THREADS) \
	FLOW_DIR=$(FLOW_DIR) FLOW_PARTITION_VIEWS=$(CAM_VIEW_DIR) \
	$(OPENROAD) -threads $(THREADS) -no_init -exit $(3) 2>&1 | tee $(BUILD_DIR)/$(1)/logs/$(4).log
endef

define run_yosys
	@echo "flow: synthesizing $(1), log in $(BUILD_DIR)/$(1)/logs/synth.log"
	FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD_DIR)/$(1) FLOW_RTL="$(2)" FLOW_BLACKBOXES="$(3)" FLOW_PERIOD_PS=$(CORE_PERIOD_PS) \
	$(YOSYS) -q -l $(BUILD_DIR)/$(1)/logs/synth.log -c $(FLOW_DIR)/synth.tcl > /dev/null
	@grep -E '^ +[0-9]+ .* cells$$' $(BUILD_DIR)/$(1)/reports/synth_stat.txt
endef

define save_picture
	set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_STAGE=$(2) FLOW_OUT=$(BUILD_DIR)/$(1) \
	$(OPENROAD) -threads $(THREADS) -gui -no_init -exit $(FLOW_DIR)/common/picture.tcl 2>&1 \
	| tee $(BUILD_DIR)/$(1)/logs/$(2)_picture.log
endef

.PHONY: synth-cam floorplan-cam pdn-cam place-cam scan-cam cts-cam groute-cam route-cam eco-cam final-cam gds-cam abstract-cam ci-place-cam

.PHONY: handoff handoff-cam scan-definitions
.PHONY: synth-top floorplan-top pdn-top place-top scan-top cts-top groute-top route-top eco-top trim-top final-top gds-top FORCE

synth-cam: $(CAM)/synth.v
floorplan-cam: $(CAM)/floorplan.odb
pdn-cam: $(CAM)/pdn.odb
place-cam: $(CAM)/place.odb $(CAM)/reports/place.png
scan-cam: $(CAM)/scan.odb
cts-cam: $(CAM)/cts.odb
groute-cam: $(CAM)/groute.odb
route-cam: $(CAM)/route.odb
eco-cam: $(CAM)/eco.odb
final-cam: $(CAM)/final.odb $(CAM)/reports/final.png
gds-cam: $(CAM)/final.gds
abstract-cam: $(CAM)/lcp_cam.lef
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb $(TOP)/reports/place.png
scan-top: $(TOP)/scan.odb
cts-top: $(TOP)/cts.odb
groute-top: $(TOP)/groute.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
trim-top: $(TOP)/trim.odb
final-top: $(TOP)/final.odb $(TOP)/reports/final.png
gds-top: $(TOP)/final.gds

# Partition
$(CAM)/synth.hash: $(CAM_RTL) $(SYNTH_TCL) FORCE
	$(hash_inputs)

$(CAM)/synth.v: $(CAM)/synth.hash
	@test -n "$(CAM_RTL)" || { echo "flow: no RTL for lcp_cam"; exit 1; }
	$(call run_yosys,lcp_cam,$(CAM_RTL),)

$(CAM)/floorplan.hash: $(CAM)/synth.v $(CAM_SETUP) $(FLOW_DIR)/lcp_cam/floorplan.tcl $(FLOW_DIR)/scan/swap.tcl FORCE
	$(hash_inputs)

$(CAM)/floorplan.odb: $(CAM)/floorplan.hash
	$(call run_openroad,lcp_cam,$(CAM_SDC),$(FLOW_DIR)/lcp_cam/floorplan.tcl,floorplan)

$(CAM)/pdn.hash: $(CAM)/floorplan.odb $(CAM_SETUP) $(FLOW_DIR)/lcp_cam/pdn.tcl FORCE
	$(hash_inputs)

$(CAM)/pdn.odb: $(CAM)/pdn.hash
	$(call run_openroad,lcp_cam,$(CAM_SDC),$(FLOW_DIR)/lcp_cam/pdn.tcl,pdn)

$(CAM)/place.hash: $(CAM)/pdn.odb $(CAM_SETUP) $(FLOW_DIR)/lcp_cam/place.tcl $(FLOW_DIR)/common/place_steps.tcl FORCE
	$(hash_inputs)

$(CAM)/place.odb: $(CAM)/place.hash
	$(call run_openroad,lcp_cam,$(CAM_SDC),$(FLOW_DIR)/lcp_cam/place.tcl,place)

$(CAM)/reports/place.png: $(CAM)/place.odb $(FLOW_DIR)/common/picture.tcl
	$(call save_picture,lcp_cam,place)

# Stitch scan, build the tree, route and write the final database, each stage from the one before
CAM_FLOW_SDC := constraints/lcp_cam/flow.sdc
CAM_VIEW_SDC := constraints/lcp_cam/views.sdc

define cam_stage
$$(CAM)/$(1).hash: $$(CAM)/$(2).odb $$(CAM_SETUP) $$(FLOW_DIR)/lcp_cam/$(1).tcl $(3) FORCE
	$$(hash_inputs)

$$(CAM)/$(1).odb: $$(CAM)/$(1).hash
	$$(call run_openroad,lcp_cam,$$(CAM_FLOW_SDC),$$(FLOW_DIR)/lcp_cam/$(1).tcl,$(1))
endef

$(eval $(call cam_stage,scan,place,$(FLOW_DIR)/scan/stitch.tcl $(FLOW_DIR)/scan/order.tcl))
$(eval $(call cam_stage,cts,scan,$(FLOW_DIR)/common/cts_steps.tcl))
$(eval $(call cam_stage,groute,cts,$(FLOW_DIR)/common/groute_steps.tcl))
$(eval $(call cam_stage,route,groute,$(FLOW_DIR)/common/route_steps.tcl))

# Mend the routed partition's last slack, slew and port misses by a change order, on parasitics extracted in a
# session of its own
$(CAM)/eco.hash: $(CAM)/route.odb $(CAM_SETUP) $(FLOW_DIR)/lcp_cam/eco.tcl $(FLOW_DIR)/lcp_cam/eco_extract.tcl \
	$(FLOW_DIR)/common/eco_steps.tcl $(FLOW_DIR)/common/extract.tcl FORCE
	$(hash_inputs)

$(CAM)/eco.odb: $(CAM)/eco.hash
	$(call run_openroad,lcp_cam,$(CAM_FLOW_SDC),$(FLOW_DIR)/lcp_cam/eco_extract.tcl,eco_extract)
	$(call run_openroad,lcp_cam,$(CAM_FLOW_SDC),$(FLOW_DIR)/lcp_cam/eco.tcl,eco)

$(eval $(call cam_stage,final,eco,$(FLOW_DIR)/common/final_steps.tcl $(FLOW_DIR)/common/extract.tcl))

$(CAM)/scan_chains.txt: $(CAM)/scan.odb
$(CAM)/final.def $(CAM)/final.v $(CAM)/final.spef: $(CAM)/final.odb

$(CAM)/reports/final.png: $(CAM)/final.odb $(FLOW_DIR)/common/picture.tcl
	$(call save_picture,lcp_cam,final)

# Stream the partition out, with the standard cells' layouts merged in; the SRAM model has no layout
$(CAM)/final.gds: $(CAM)/final.def $(FLOW_DIR)/common/stream.sh
	LEVEL=lcp_cam OUT=$(CAM) EXTRA_LEFS="$(SRAM_LEF)" EXTRA_GDS="" bash $(FLOW_DIR)/common/stream.sh

# Write the partition views for the top from the final database, one corner a session so each view keeps its own
$(CAM)/abstract.hash: $(CAM)/final.odb $(CAM)/final.spef $(CAM_SETUP) $(FLOW_DIR)/common/abstract.tcl FORCE
	$(hash_inputs)

$(CAM)/lcp_cam.lef: $(CAM)/abstract.hash
	$(call run_openroad,lcp_cam,$(CAM_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_ss,FLOW_CORNERS=ss FLOW_DIR=$(FLOW_DIR))
	$(call run_openroad,lcp_cam,$(CAM_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_ff,FLOW_CORNERS=ff FLOW_DIR=$(FLOW_DIR))
	$(call run_openroad,lcp_cam,$(CAM_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_tt,FLOW_CORNERS=tt FLOW_DIR=$(FLOW_DIR))

$(CAM)/lcp_cam_ss.lib $(CAM)/lcp_cam_ff.lib $(CAM)/lcp_cam_tt.lib: $(CAM)/lcp_cam.lef

# Write early views from the clock-tree stage, with estimated parasitics
$(CAM)/views_cts/abstract.hash: $(CAM)/cts.odb $(CAM_SETUP) $(FLOW_DIR)/common/abstract.tcl FORCE
	$(hash_inputs)

$(CAM)/views_cts/lcp_cam.lef: $(CAM)/views_cts/abstract.hash
	$(call run_openroad,lcp_cam,$(CAM_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_cts_ss,FLOW_CORNERS=ss FLOW_VIEW_STAGE=cts)
	$(call run_openroad,lcp_cam,$(CAM_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_cts_ff,FLOW_CORNERS=ff FLOW_VIEW_STAGE=cts)
	$(call run_openroad,lcp_cam,$(CAM_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_cts_tt,FLOW_CORNERS=tt FLOW_VIEW_STAGE=cts)

$(CAM)/views_cts/lcp_cam_ss.lib $(CAM)/views_cts/lcp_cam_ff.lib $(CAM)/views_cts/lcp_cam_tt.lib: $(CAM)/views_cts/lcp_cam.lef

# Partition in CI: fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or a loose supply
ci-place-cam: $(CAM)/place.odb $(FLOW_DIR)/common/check.tcl
	$(call run_openroad,lcp_cam,$(CAM_SDC),$(FLOW_DIR)/common/check.tcl,check_place)

# Top
$(TOP)/synth.hash: $(TOP_RTL) $(SYNTH_TCL) FORCE
	$(hash_inputs)

$(TOP)/synth.v: $(TOP)/synth.hash
	@test -n "$(TOP_RTL)" || { echo "flow: no RTL for lcp_top"; exit 1; }
	$(call run_yosys,lcp_top,$(TOP_RTL),lcp_cam)

$(TOP)/floorplan.hash: $(TOP)/synth.v $(TOP_SETUP) $(FLOW_DIR)/lcp_top/floorplan.tcl $(FLOW_DIR)/scan/swap.tcl FORCE
	$(hash_inputs)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run_openroad,lcp_top,$(TOP_SDC),$(FLOW_DIR)/lcp_top/floorplan.tcl,floorplan)

$(TOP)/pdn.hash: $(TOP)/floorplan.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/pdn.tcl $(FLOW_DIR)/lcp_top/partition_straps.tcl FORCE
	$(hash_inputs)

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call run_openroad,lcp_top,$(TOP_SDC),$(FLOW_DIR)/lcp_top/pdn.tcl,pdn)

$(TOP)/place.hash: $(TOP)/pdn.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/place.tcl $(FLOW_DIR)/lcp_top/trunks.tcl \
	$(FLOW_DIR)/common/place_steps.tcl FORCE
	$(hash_inputs)

$(TOP)/place.odb: $(TOP)/place.hash
	$(call run_openroad,lcp_top,$(TOP_SDC),$(FLOW_DIR)/lcp_top/place.tcl,place)

$(TOP)/reports/place.png: $(TOP)/place.odb $(FLOW_DIR)/common/picture.tcl
	$(call save_picture,lcp_top,place)

# Colour the placed top's cells by region
$(TOP)/reports/place_regions.png: $(TOP)/place.odb $(FLOW_DIR)/lcp_top/regions_picture.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_STAGE=place FLOW_OUT=$(TOP) \
	$(OPENROAD) -threads $(THREADS) -gui -no_init -exit $(FLOW_DIR)/lcp_top/regions_picture.tcl 2>&1 \
	| tee $(TOP)/logs/place_regions_picture.log

# Write the bump feed points for the top's IR analysis from its grid
signoff/lcp_top.bumps.toml: $(TOP)/pdn.odb $(FLOW_DIR)/lcp_top/bumps.tcl
	$(call run_openroad,lcp_top,$(TOP_SDC),$(FLOW_DIR)/lcp_top/bumps.tcl,bumps,BUMP_FILE=$@)

# Stitch scan, build the tree, route and write the final database of the top
TOP_FLOW_SDC := constraints/lcp_top/flow.sdc

define top_stage
$$(TOP)/$(1).hash: $$(TOP)/$(2).odb $$(TOP_SETUP) $$(FLOW_DIR)/lcp_top/$(1).tcl $(3) FORCE
	$$(hash_inputs)

$$(TOP)/$(1).odb: $$(TOP)/$(1).hash
	$$(call run_openroad,lcp_top,$$(TOP_FLOW_SDC),$$(FLOW_DIR)/lcp_top/$(1).tcl,$(1))
endef

$(eval $(call top_stage,scan,place,$(FLOW_DIR)/scan/stitch.tcl $(FLOW_DIR)/scan/order.tcl))
$(eval $(call top_stage,cts,scan,$(FLOW_DIR)/common/cts_steps.tcl $(FLOW_DIR)/lcp_top/trunks.tcl \
	$(FLOW_DIR)/lcp_top/clock_split.tcl))
# Global routing, then hold repair on its parasitics in a session of its own: in the session that delays the port
# registers, repair_timing stopped on EST-0104 (inconsistent parasitics state) on run 23
$(TOP)/groute.hash: $(TOP)/cts.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/groute.tcl $(FLOW_DIR)/lcp_top/groute_hold.tcl \
	$(FLOW_DIR)/common/groute_steps.tcl FORCE
	$(hash_inputs)

$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/groute.tcl,groute)
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/groute_hold.tcl,groute_hold)

$(eval $(call top_stage,route,groute,$(FLOW_DIR)/common/route_steps.tcl))

# Mend the routed top's last slack, slew, clock and hold misses by a change order, on parasitics extracted in a session
# of its own, and route the top again
$(TOP)/eco.hash: $(TOP)/route.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/eco.tcl $(FLOW_DIR)/lcp_top/eco_extract.tcl \
	$(FLOW_DIR)/lcp_top/clock_split.tcl \
	$(FLOW_DIR)/common/eco_steps.tcl $(FLOW_DIR)/common/extract.tcl FORCE
	$(hash_inputs)

$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/eco_extract.tcl,eco_extract)
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/eco.tcl,eco)

# Mend the routed change order's last misses on its own extraction by threshold swaps, wiring kept, and by hold
# buffers routed alone
$(TOP)/trim.hash: $(TOP)/eco.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/trim.tcl $(FLOW_DIR)/lcp_top/trim_extract.tcl \
	$(FLOW_DIR)/lcp_top/trim_hold.tcl $(FLOW_DIR)/common/extract.tcl FORCE
	$(hash_inputs)

$(TOP)/trim.odb: $(TOP)/trim.hash
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/trim_extract.tcl,trim_extract)
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/trim.tcl,trim)
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/trim_hold.tcl,trim_hold)

$(eval $(call top_stage,final,trim,$(FLOW_DIR)/common/final_steps.tcl $(FLOW_DIR)/common/extract.tcl))

# Report the clock arrival at the top's registers beside the partitions' ports and its own ports
$(TOP)/reports/cts_port_clocks.rpt: $(TOP)/cts.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/clock_report.tcl
	$(call run_openroad,lcp_top,$(TOP_FLOW_SDC),$(FLOW_DIR)/lcp_top/clock_report.tcl,clock_report)

# Map the top's global-route congestion
$(TOP)/reports/groute_congestion.png: $(TOP)/groute.odb $(TOP_SETUP) $(FLOW_DIR)/lcp_top/congestion_picture.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_LEVEL=lcp_top FLOW_OUT=$(TOP) FLOW_SDC=$(TOP_FLOW_SDC) \
	FLOW_THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) FLOW_PARTITION_VIEWS=$(CAM_VIEW_DIR) \
	$(OPENROAD) -threads $(THREADS) -gui -no_init -exit $(FLOW_DIR)/lcp_top/congestion_picture.tcl 2>&1 \
	| tee $(TOP)/logs/groute_congestion_picture.log

$(TOP)/scan_chains.txt: $(TOP)/scan.odb
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

$(TOP)/reports/final.png: $(TOP)/final.odb $(FLOW_DIR)/common/picture.tcl
	$(call save_picture,lcp_top,final)

# Show the routed top's signal wires
$(TOP)/reports/final_routed.png: $(TOP)/final.odb $(FLOW_DIR)/lcp_top/routed_picture.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen FLOW_OUT=$(TOP) \
	$(OPENROAD) -threads $(THREADS) -gui -no_init -exit $(FLOW_DIR)/lcp_top/routed_picture.tcl 2>&1 \
	| tee $(TOP)/logs/final_routed_picture.log

# Write the top's views for chip integration, one corner a session, without the ports' driving cell
TOP_VIEW_SDC := constraints/lcp_top/views.sdc
$(TOP)/abstract.hash: $(TOP)/final.odb $(TOP)/final.spef $(TOP_SETUP) $(FLOW_DIR)/common/abstract.tcl FORCE
	$(hash_inputs)

$(TOP)/lcp_top.lef: $(TOP)/abstract.hash
	$(call run_openroad,lcp_top,$(TOP_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_ss,FLOW_CORNERS=ss FLOW_DIR=$(FLOW_DIR))
	$(call run_openroad,lcp_top,$(TOP_VIEW_SDC),$(FLOW_DIR)/common/abstract.tcl,abstract_ff,FLOW_CORNERS=ff FLOW_DIR=$(FLOW_DIR))

$(TOP)/lcp_top_ss.lib $(TOP)/lcp_top_ff.lib: $(TOP)/lcp_top.lef

# Write the scan chain definitions and collect the hand-off views of both levels from their final files. The
# sub-make holds no stage rules, so it never starts a stage and stops on a missing final file.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/handoff.mk BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) \
	OPENROAD=$(OPENROAD) FLOW_DIR=$(FLOW_DIR)

scan-definitions:
	$(HANDOFF_MAKE) scan-definitions

handoff:
	$(HANDOFF_MAKE) handoff

handoff-cam:
	$(HANDOFF_MAKE) handoff-lcp_cam

# Stream the top out, with the partition's layout merged in
$(TOP)/final.gds: $(TOP)/final.def $(CAM)/final.gds $(FLOW_DIR)/common/stream.sh
	LEVEL=lcp_top OUT=$(TOP) EXTRA_LEFS="$(abspath $(CAM)/lcp_cam.lef) $(SRAM_LEF)" EXTRA_GDS="$(abspath $(CAM)/final.gds)" \
	bash $(FLOW_DIR)/common/stream.sh

FORCE:
