HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow typical fast

HANDOFF_RUN ?= unnamed

.PHONY: handoff handoff-band handoff-top handoff-selftest

# layout, abstract, timing views with pin limits, routed netlist, parasitics and stand-alone constraints
# of each level for each mode and corner, the technology setup script, and a manifest with the commit
# and run
handoff: handoff-band handoff-top
	cp scripts/setup_platform.sh scripts/strip_liberty_power.py $(HANDOFF_DIR)/
	scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_RUN) build/tsa_band/views

# the manifest check must refuse a partition view that differs from the one the top was built on
handoff-selftest:
	@rm -rf build/handoff_selftest && mkdir -p build/handoff_selftest/tsa_band build/handoff_selftest/views
	@cp tests/cases/handoff_views/* build/handoff_selftest/tsa_band/
	@cp tests/cases/handoff_views/* build/handoff_selftest/views/
	@echo "changed" >> build/handoff_selftest/views/tsa_band_fast.lib
	@if scripts/handoff_manifest.sh build/handoff_selftest selftest build/handoff_selftest/views; then \
	    echo "handoff-selftest: a changed partition view was not refused"; exit 1; fi
	@echo "handoff-selftest: rejected as expected"

# the partition's views and constraints from its final database
handoff-band: band-finish
	$(LEVEL_MAKE) LEVEL=tsa_band views handoff-sdc
	$(call copy_views,tsa_band,build/tsa_band,build/tsa_band/views)

handoff-top: top-finish top-views
	$(TOP_MAKE) handoff-sdc
	$(call copy_views,tsa_top,build/tsa_top,build/tsa_top/views)

# level, stage folder, views folder
define copy_views
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(3)/handoff/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib; \
	    cp $(2)/final_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; \
	done
	cp $(2)/handoff_sdc/$(1)_*.sdc $(HANDOFF_DIR)/$(1)/
	@if grep -q clock_tree_path $(HANDOFF_DIR)/$(1)/$(1)_slow.lib; then :; else \
	    echo "handoff: $(1)_slow.lib has no clock tree path, so it was not written from a routed database"; exit 1; fi
	@ls -l $(HANDOFF_DIR)/$(1)
endef

# The hand-off read on its own: a copy of it in plain OpenSTA, with no file from outside but the ASAP7
# views that its setup script links, gives the port slacks that sign-off gave, for each level, mode and
# corner. Sign-off's own records of both levels must exist.
.PHONY: handoff-check handoff-check-selftest
handoff-check:
	scripts/handoff_check.sh $(HANDOFF_DIR) build/signoff build/checks/handoff

# a small hand-off must pass, and the same with an SDC that sources the sign-off installation's
# procedures or with a changed budget must fail
HANDOFF_CASE = tests/cases/handoff_check
HANDOFF_CASE_DIR = build/checks/handoff_selftest
handoff-check-selftest:
	@status=0; \
	for case in good installation budget; do \
	    rm -rf $(HANDOFF_CASE_DIR)/$$case && mkdir -p $(HANDOFF_CASE_DIR)/$$case/handoff/tsa_band; \
	    cp scripts/setup_platform.sh scripts/strip_liberty_power.py $(HANDOFF_CASE_DIR)/$$case/handoff/; \
	    cp $(HANDOFF_CASE)/tsa_band.v $(HANDOFF_CASE)/tsa_band_slow.spef $(HANDOFF_CASE_DIR)/$$case/handoff/tsa_band/; \
	    sdc=$$([[ $$case == good ]] && echo tsa_band_func_slow || echo $$case); \
	    cp $(HANDOFF_CASE)/$$sdc.sdc $(HANDOFF_CASE_DIR)/$$case/handoff/tsa_band/tsa_band_func_slow.sdc; \
	    result=0; \
	    scripts/handoff_check.sh $(HANDOFF_CASE_DIR)/$$case/handoff $(HANDOFF_CASE)/signoff $(HANDOFF_CASE_DIR)/$$case/logs \
	        tsa_band:func:slow > $(HANDOFF_CASE_DIR)/$$case.log 2>&1 || result=$$?; \
	    echo "$$case: exit $$result, $$(tail -1 $(HANDOFF_CASE_DIR)/$$case.log)"; \
	    case $$case:$$result in \
	        good:0) ;; \
	        installation:1) grep -q "reads from outside the hand-off" $(HANDOFF_CASE_DIR)/$$case.log || status=1 ;; \
	        budget:1) grep -q "differences from sign-off" $(HANDOFF_CASE_DIR)/$$case.log || status=1 ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	if [[ $$status != 0 ]]; then echo "handoff-check-selftest: a case did not end as expected"; exit 1; fi; \
	echo "handoff-check-selftest: rejected as expected"
