HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow typical fast

HANDOFF_RUN ?= unnamed

.PHONY: handoff handoff-band handoff-top handoff-selftest

# layout, abstract, timing views with pin limits, routed netlist, parasitics and mode constraints of each
# level, the
# technology setup script, and a manifest with the commit and run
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

# the partition's views from its final database
handoff-band: band-finish
	$(LEVEL_MAKE) LEVEL=tsa_band views
	$(call copy_views,tsa_band,build/tsa_band,build/tsa_band/views)

handoff-top: top-finish top-views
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
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/
	@if grep -q clock_tree_path $(HANDOFF_DIR)/$(1)/$(1)_slow.lib; then :; else \
	    echo "handoff: $(1)_slow.lib has no clock tree path, so it was not written from a routed database"; exit 1; fi
	@ls -l $(HANDOFF_DIR)/$(1)
endef
