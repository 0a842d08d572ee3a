LEVEL = tsa_top
include flow/common/level.mk

.DEFAULT_GOAL := budgets
BUDGET_STAGES ?= place

.PHONY: budgets
budgets: $(foreach stage,$(BUDGET_STAGES),$(STAGE_DIR)/$(stage)_budgets.rpt)

$(STAGE_DIR)/%_budgets.rpt: $(STAGE_DIR)/%.odb flow/tsa_top/budgets.tcl flow/tsa_top/cts_hooks.tcl \
    constraints/tsa_band_func.sdc
	BUDGET_STAGE=$* $(OPENROAD) flow/tsa_top/budgets.tcl 2>&1 | tee $(STAGE_DIR)/$*_budgets.log
	@cat $@
