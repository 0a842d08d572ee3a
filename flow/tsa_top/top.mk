TOP_MAKE = $(MAKE) --no-print-directory -f flow/common/level.mk LEVEL=tsa_top
ABSTRACT_MAKE = $(MAKE) --no-print-directory -f flow/tsa_top/abstract.mk
BUDGET_MAKE = $(MAKE) --no-print-directory -f flow/tsa_top/budgets.mk

# The top is built, balanced and signed off on the final partition's hand-off views (build/tsa_band/views).
# A top built on clock-tree views was balanced to a clock path 3 to 14 ps longer than the final one and
# missed hold on the final views. CI builds the partition only to placement and asks for its placed views
# (ABSTRACT_SOURCE=place).
ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE

TOP_STAGES = top-floorplan top-pdn top-global-place top-place top-cts top-global-route top-route top-eco top-finish \
    top-views
.PHONY: top top-abstract top-synth $(TOP_STAGES)

# block top stages: top-synth, top-floorplan, top-pdn, top-global-place, top-place, top-cts,
# top-global-route, top-route, top-eco, top-finish, and top-views for the level above
top: top-finish

# the ECO, finishing and view stages read the final partition's views
top-eco top-finish top-views: band-views

top-synth: platform FORCE
	$(TOP_MAKE) synth

# the final top's picture, redrawn from build/tsa_top/final.odb or PICTURE_DB
.PHONY: top-picture
top-picture: FORCE
	$(TOP_MAKE) picture

# stages with timing reports also get the top's share of the partition's port budgets, for every
# database up to theirs
budget_stages_place = place
budget_stages_cts = place cts
budget_stages_global-route = place cts global_route
budget_stages_finish = place cts global_route final

$(TOP_STAGES): top-%: platform top-abstract FORCE
	$(TOP_MAKE) $*
	$(if $(budget_stages_$*),$(BUDGET_MAKE) BUDGET_STAGES="$(budget_stages_$*)")

# partition views: the final ones are the partition's hand-off views; others are written for the top alone
ifeq ($(ABSTRACT_SOURCE),final)
top-abstract: platform band-views FORCE
else
top-abstract: platform FORCE
	@echo "top-abstract: partition views from build/tsa_band/$(ABSTRACT_SOURCE).odb"
	$(ABSTRACT_MAKE) views ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
endif
