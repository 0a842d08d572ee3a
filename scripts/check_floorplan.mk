FLOORPLAN_CHECK = $(MAKE) --no-print-directory -f scripts/check_floorplan.mk
FLOORPLAN_STAGE ?= place

.PHONY: check-floorplan-band check-floorplan-top check-floorplan-selftest

# placed databases against the floorplan, pin, scan and layer plan
check-floorplan-band:
	@$(FLOORPLAN_CHECK) floorplan-check CHECK_LEVEL=tsa_band CHECK_DB=build/tsa_band/$(FLOORPLAN_STAGE).odb

check-floorplan-top:
	@$(FLOORPLAN_CHECK) floorplan-check CHECK_LEVEL=tsa_top CHECK_DB=build/tsa_top/$(FLOORPLAN_STAGE).odb

# the check must reject a damaged copy of the partition database and name each planted fault
check-floorplan-selftest:
	@$(FLOORPLAN_CHECK) floorplan-selftest CHECK_LEVEL=tsa_band CHECK_DB=build/tsa_band/$(FLOORPLAN_STAGE).odb

ifdef CHECK_LEVEL
include flow/$(CHECK_LEVEL)/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
CHECK_RUN = openroad -no_init -no_splash -threads 1 -exit
CHECK_STAGE = $(FLOORPLAN_STAGE)
LEVEL = $(CHECK_LEVEL)

# utilization of the final layout, and the ceiling before repair and the clock tree
UTIL_TARGET = 54
UTIL_PLACE_LIMIT = 70

ifeq ($(CHECK_LEVEL),tsa_band)
SRAM_COUNT = 8
PIN_LAYER = M4
WEST_OUTPUTS = rsp_* reply_ready
SCAN_KEPT = 0
MAX_ROUTING_LAYER = M5
else
SRAM_COUNT = 16
PIN_LAYER = M6
WEST_OUTPUTS =
SCAN_KEPT = 4
MAX_ROUTING_LAYER = M7
CHANNEL_LIMIT = 12
# the top config has no pin reach of its own, so it takes the partition's
PIN_REACH = $(shell sed -n 's/^PIN_REACH *= *//p' flow/tsa_band/config.mk)
endif

export LEVEL CHECK_DB CHECK_STAGE UTIL_TARGET UTIL_PLACE_LIMIT SRAM_COUNT PIN_LAYER WEST_OUTPUTS PIN_REACH \
    SCAN_KEPT SCAN_CHAINS SCAN_EXCLUDE MAX_ROUTING_LAYER MACRO_HALO CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
    CHANNEL_LIMIT CHANNEL SPLITTER_WIDTH SPLITTER_GAP EAST_STRIP M7_RESERVED_EVERY

.PHONY: floorplan-check floorplan-selftest

floorplan-check:
	$(CHECK_RUN) scripts/check_floorplan.tcl

SELFTEST_DIR = build/checks
SELFTEST_DB = $(SELFTEST_DIR)/floorplan_bad.odb
SELFTEST_LOG = $(SELFTEST_DIR)/floorplan_selftest.log
PLANTED_FAULTS = \
    "u_tables.g_table\[0\].u_sram.u_macro is R180" \
    "out_valid (output) on the west edge" \
    "FAULT routing: signals up to M6" \
    "FAULT scan: chain 1 is cut after"

floorplan-selftest:
	@mkdir -p $(SELFTEST_DIR)
	BAD_SOURCE=$(CHECK_DB) BAD_DB=$(SELFTEST_DB) $(CHECK_RUN) tests/cases/floorplan_bad.tcl
	@status=0; CHECK_DB=$(SELFTEST_DB) $(CHECK_RUN) scripts/check_floorplan.tcl > $(SELFTEST_LOG) || status=$$?; \
	cat $(SELFTEST_LOG); \
	if [[ $$status != 1 ]] || ! grep -q "^FLOORPLAN CHECK FAIL ([0-9]* faults)$$" $(SELFTEST_LOG); then \
	    echo "check-floorplan-selftest: the check did not fail cleanly on $(SELFTEST_DB) (exit $$status)"; exit 1; \
	fi; \
	for fault in $(PLANTED_FAULTS); do \
	    if ! grep -qF "$$fault" $(SELFTEST_LOG); then \
	        echo "check-floorplan-selftest: planted fault not reported: $$fault"; exit 1; \
	    fi; \
	done; \
	echo "check-floorplan-selftest: rejected as expected"
endif
