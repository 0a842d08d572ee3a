SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/common/level.mk
KIT = $(FLOW_HOME)/platforms/asap7

.PHONY: all platform band check-64x256 check-64x256-selftest ci-band FORCE

all: band check-64x256

# run-time platform
platform: build/platform/asap7/.built

build/platform/asap7.key: FORCE
	@STAGE_SETTINGS="$(KIT) $$(cd $(KIT) && find . \( -type f -o -type l \) -printf '%p %s\n' | sort | sha256sum)" \
	    scripts/stage_key.sh $@ scripts/setup_platform.sh scripts/strip_liberty_power.py

build/platform/asap7/.built: build/platform/asap7.key
	scripts/setup_platform.sh build/platform/asap7
	touch $@

# partition stages: band-synth, band-floorplan, band-pdn, band-global-place, band-place, band-cts,
# band-global-route, band-route, band-eco and band-finish; band-picture redraws the final picture alone
band: band-finish

band-%: platform FORCE
	$(LEVEL_MAKE) LEVEL=tsa_band $*

# withdrawn SRAM shape
check-64x256: band-synth
	scripts/check_no_64x256.sh build/tsa_band/synth.v

check-64x256-selftest:
	@mkdir -p build
	@status=0; scripts/check_no_64x256.sh tests/cases/netlist_64x256.v > build/check_64x256_selftest.log || status=$$?; \
	cat build/check_64x256_selftest.log; \
	if [[ $$status != 1 ]] || ! grep -q "buffer_bank/u_bank.u_mem" build/check_64x256_selftest.log; then \
	    echo "check-64x256-selftest: the check did not reject tests/cases/netlist_64x256.v (exit $$status)"; exit 1; \
	fi; \
	echo "check-64x256-selftest: rejected as expected"

# flow through global placement, for CI
ci-band: check-64x256-selftest
	$(MAKE) --no-print-directory band-ci check-64x256

include flow/tsa_top/top.mk
include flow/common/handoff.mk
include scripts/check_floorplan.mk
include scripts/signoff.mk

# everything that CI runs; its steps and logs are in build/ci
.PHONY: ci
ci:
	scripts/ci.sh

# supply bumps of the top as sign-off power sources, from its power grid
.PHONY: power-sources
power-sources: top-pdn
	ODB=build/tsa_top/pdn.odb OUT=signoff/tsa_top_bumps.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl
