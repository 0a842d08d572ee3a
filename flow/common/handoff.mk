HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow typical fast

.PHONY: handoff handoff-band handoff-top

# layout, abstract, timing views, routed netlist, parasitics and mode constraints of each level
handoff: handoff-band handoff-top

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
	    cp $(3)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib; \
	    cp $(2)/final_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; \
	done
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/
	@if grep -q clock_tree_path $(HANDOFF_DIR)/$(1)/$(1)_slow.lib; then :; else \
	    echo "handoff: $(1)_slow.lib has no clock tree path, so it was not written from a routed database"; exit 1; fi
	@ls -l $(HANDOFF_DIR)/$(1)
endef
