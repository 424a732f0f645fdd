# Project checks on the built design

BUILD_DIR ?= build
THREADS ?= 3
OPENROAD ?= openroad
CHECKS_OUT := $(BUILD_DIR)/checks

# Inputs of the final layout
CAM_DATABASE ?= $(BUILD_DIR)/lcp_cam/final.odb
TOP_DATABASE ?= $(BUILD_DIR)/lcp_top/final.odb
CAM_NETLIST ?= $(BUILD_DIR)/lcp_cam/final.v
TOP_NETLIST ?= $(BUILD_DIR)/lcp_top/final.v
CAM_PARASITICS ?= $(BUILD_DIR)/signoff/lcp_cam/parasitics
# The partition's Liberty views for flat timing with PARTITION_VIEW=liberty. The flow's CAM_VIEWS names a view set
# (final, cts, signed), not a folder, so the folder is taken from the flow.
CAM_LIBERTY_DIR ?= $(CAM_VIEW_DIR)
TOP_PARASITICS ?= $(BUILD_DIR)/signoff/lcp_top/parasitics
LEVELLED_REPORT ?=
REQUIRE_ROUTING ?= 1

CHECKS_COMMA := ,
FLAT_INPUTS = TOP_NETLIST=$(TOP_NETLIST) CAM_NETLIST=$(CAM_NETLIST) TOP_PARASITICS=$(TOP_PARASITICS) \
	CAM_PARASITICS=$(CAM_PARASITICS) CAM_VIEWS=$(CAM_LIBERTY_DIR) THREADS=$(THREADS)

# Run a command that must fail, and pass only if its log shows the expected reason
# Arguments: label, log, reason (an extended regular expression), command
define expect_failure
	@mkdir -p $(CHECKS_OUT)/selftest
	@echo "$(1) selftest: running on the bad input"
	@if $(4) > $(2) 2>&1; then \
	    cat $(2); echo "$(1) selftest: FAIL, the bad input passed"; exit 1; \
	elif ! grep -q -E '$(3)' $(2); then \
	    cat $(2); echo "$(1) selftest: FAIL, the check failed for another reason than '$(3)'"; exit 1; \
	else \
	    grep -E '$(3)' $(2) | head -5; echo "$(1) selftest: PASS, the bad input was refused (log $(2))"; \
	fi
endef

.PHONY: checks checks-selftest
.PHONY: check-flat-timing check-flat-timing-selftest check-latency check-latency-selftest
.PHONY: check-slvt-share check-slvt-share-selftest check-utilization check-utilization-selftest
.PHONY: check-channels check-channels-selftest check-tdo-reading check-tdo-reading-selftest
.PHONY: check-status-lead check-status-lead-selftest check-views check-views-selftest

checks: check-flat-timing check-latency check-slvt-share check-utilization check-channels check-tdo-reading \
	check-status-lead check-views

checks-selftest: check-flat-timing-selftest check-latency-selftest check-slvt-share-selftest \
	check-utilization-selftest check-channels-selftest check-tdo-reading-selftest check-status-lead-selftest \
	check-views-selftest

# Flat timing of the top with every partition copy, each mode at ss and ff
check-flat-timing:
	$(FLAT_INPUTS) LEVELLED_REPORT=$(LEVELLED_REPORT) WORK_DIR=$(CHECKS_OUT)/flat \
	    checks/flat_run.sh checks/flat_timing.tcl FLAT_TIMING

check-flat-timing-selftest:
	$(call expect_failure,flat timing,$(CHECKS_OUT)/selftest/flat_timing.log,func ss setup worst slack -[0-9.]+ ps,\
	    $(FLAT_INPUTS) MODES=func CORNERS=ss SDC=tests/cases/checks/flat_uncertainty.sdc \
	    WORK_DIR=$(CHECKS_OUT)/selftest/flat checks/flat_run.sh checks/flat_timing.tcl FLAT_TIMING)

# Latency to commit, by simulation of the RTL
check-latency:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) checks/latency/run.sh

check-latency-selftest:
	$(call expect_failure,latency,$(CHECKS_OUT)/selftest/latency_contention.log,takes [0-9]+ cycles to commit in camera [0-7]$(CHECKS_COMMA) above 24,\
	    BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) POINTS=tests/cases/checks/latency_contention.txt checks/latency/run.sh)
	$(call expect_failure,latency,$(CHECKS_OUT)/selftest/latency_culled.log,no commit within,\
	    BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) POINTS=tests/cases/checks/latency_culled.txt checks/latency/run.sh)

# SLVT share of each level
check-slvt-share:
	DATABASE=$(CAM_DATABASE) $(OPENROAD) -no_init -exit checks/slvt_share.tcl
	DATABASE=$(TOP_DATABASE) $(OPENROAD) -no_init -exit checks/slvt_share.tcl

check-slvt-share-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	DATABASE=$(CAM_DATABASE) BAD_DATABASE=$(CHECKS_OUT)/selftest/slvt_bad.odb \
	    $(OPENROAD) -no_init -exit tests/cases/checks/slvt_bad.tcl
	$(call expect_failure,slvt share,$(CHECKS_OUT)/selftest/slvt_share.log,are SLVT. above 35%,\
	    DATABASE=$(CHECKS_OUT)/selftest/slvt_bad.odb $(OPENROAD) -no_init -exit checks/slvt_share.tcl)

# Utilization of the routed partition
check-utilization:
	REQUIRE_ROUTING=$(REQUIRE_ROUTING) DATABASE=$(CAM_DATABASE) $(OPENROAD) -no_init -exit checks/utilization.tcl

check-utilization-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	DATABASE=$(CAM_DATABASE) BAD_DATABASE=$(CHECKS_OUT)/selftest/utilization_bad.odb \
	    $(OPENROAD) -no_init -exit tests/cases/checks/utilization_bad.tcl
	$(call expect_failure,utilization,$(CHECKS_OUT)/selftest/utilization.log,60\.0% above 53%,\
	    REQUIRE_ROUTING=$(REQUIRE_ROUTING) DATABASE=$(CHECKS_OUT)/selftest/utilization_bad.odb \
	    $(OPENROAD) -no_init -exit checks/utilization.tcl)

# Channels between the partitions at the top
check-channels:
	DATABASE=$(TOP_DATABASE) $(OPENROAD) -no_init -exit checks/channels.tcl

check-channels-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	DATABASE=$(TOP_DATABASE) BAD_DATABASE=$(CHECKS_OUT)/selftest/channels_bad.odb \
	    $(OPENROAD) -no_init -exit tests/cases/checks/channels_bad.tcl
	$(call expect_failure,channels,$(CHECKS_OUT)/selftest/channels.log,FAIL +column channel u_cam0 to u_cam1 +18\.,\
	    DATABASE=$(CHECKS_OUT)/selftest/channels_bad.odb $(OPENROAD) -no_init -exit checks/channels.tcl)

# Reading of the tdo budget in every mode at ss and ff
check-tdo-reading:
	$(FLAT_INPUTS) WORK_DIR=$(CHECKS_OUT)/tdo checks/flat_run.sh checks/tdo_reading.tcl TDO_READING

check-tdo-reading-selftest:
	$(call expect_failure,tdo reading,$(CHECKS_OUT)/selftest/tdo_rising.log,captured against tck rise,\
	    $(FLAT_INPUTS) MODES=func CORNERS=ss SDC=tests/cases/checks/tdo_rising.sdc \
	    WORK_DIR=$(CHECKS_OUT)/selftest/tdo checks/flat_run.sh checks/tdo_reading.tcl TDO_READING)
	$(call expect_failure,tdo reading,$(CHECKS_OUT)/selftest/tdo_unconstrained.log,0 paths to tdo,\
	    $(FLAT_INPUTS) MODES=func CORNERS=ss SDC=tests/cases/checks/tdo_unconstrained.sdc \
	    WORK_DIR=$(CHECKS_OUT)/selftest/tdo checks/flat_run.sh checks/tdo_reading.tcl TDO_READING)

# Lead and lag of the fail flag around done in MBIST_STATUS against the status crossing's bound, by simulation of the
# top's memory test control alone
check-status-lead:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) checks/status_lead/run.sh

check-status-lead-selftest:
	$(call expect_failure,status lead,$(CHECKS_OUT)/selftest/status_lead_one_cycle.log,fail leads done by [0-9]+ ps \(clk cycles: 1\)$(CHECKS_COMMA) not more than the bound,\
	    BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) PATCH=tests/cases/checks/status_lead_one_cycle.patch \
	    STATUS_LEAD_WORK=$(CHECKS_OUT)/selftest/status_lead checks/status_lead/run.sh)

# Hand-off timing views of both levels against views written again from the final databases without and with the
# ports' driving cell
check-views:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) checks/views/run.sh

check-views-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest/views_handoff/lcp_cam
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) LEVELS=lcp_cam CORNERS=ss VIEWS_WORK=$(CHECKS_OUT)/selftest/views \
	    checks/views/run.sh
	cp $(CHECKS_OUT)/selftest/views/lcp_cam/driven_ss.lib $(CHECKS_OUT)/selftest/views_handoff/lcp_cam/lcp_cam_ss.lib
	$(call expect_failure,views,$(CHECKS_OUT)/selftest/views.log,differs from the view without a driver,\
	    python3 checks/views/compare.py --level lcp_cam --corners ss --handoff $(CHECKS_OUT)/selftest/views_handoff/lcp_cam \
	    --written $(CHECKS_OUT)/selftest/views/lcp_cam)
