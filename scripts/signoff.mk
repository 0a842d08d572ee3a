CHECKS_DIR = build/checks
CHECK_STAGE ?= final

.PHONY: signoff signoff-checks signoff-selftest check-scan-band check-scan-top check-reset-x \
    check-reset-x-netlist check-64x256-all

# every level to GDS and its sign-off, then the project's own checks. The partition is built first, since
# its views refuse to be written from a missing final database; then its sign-off runs beside the top's
# build, which needs only the partition's views. signoff exits 0 on OPEN too, so the verdict is
# read from its report.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv, after a change that moves them
SIGNOFF_FLAGS ?=

signoff:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory band || status=1; \
	$(MAKE) --no-print-directory -j2 signoff-tsa_band signoff-tsa_top || status=1; \
	for level in tsa_band tsa_top; do \
	    verdict=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	        build/signoff/$$level/report.json 2>/dev/null || echo "no report"); \
	    echo "$$level: SIGNOFF $$verdict (log $(CHECKS_DIR)/signoff_$$level.log)"; \
	    [[ $$verdict == PASS ]] || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

.PHONY: signoff-tsa_band signoff-tsa_top
signoff-tsa_band: band-views
	@mkdir -p $(CHECKS_DIR)
	signoff run signoff/tsa_band.toml --out build/signoff/tsa_band -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS_DIR)/signoff_tsa_band.log 2>&1 || true

# one after the other: under make signoff's -j2 the hand-off started beside the top's build and stopped at its
# missing final database
signoff-tsa_top: band-views
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory handoff
	@mkdir -p $(CHECKS_DIR)
	signoff run signoff/tsa_top.toml --out build/signoff/tsa_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS_DIR)/signoff_tsa_top.log 2>&1 || true

# routed netlists, or with CHECK_STAGE=place those that flat timing writes from the placed databases
ifeq ($(CHECK_STAGE),place)
FLAT_FROM = place
PHYSICAL_STAGE = place
BAND_NETLIST = $(FLAT_DIR)/tsa_band.v
TOP_NETLIST = $(FLAT_DIR)/tsa_top.v
STAGE_NETLISTS = $(BAND_NETLIST) $(TOP_NETLIST)
HANDOFF_NETLISTS =
else ifeq ($(CHECK_STAGE),final)
BAND_NETLIST = build/tsa_band/final.v
TOP_NETLIST = build/tsa_top/final.v
STAGE_NETLISTS =
HANDOFF_NETLISTS ?= build/handoff/tsa_band/tsa_band.v build/handoff/tsa_top/tsa_top.v
else
$(error CHECK_STAGE is final or place, not $(CHECK_STAGE))
endif

include scripts/signoff_physical.mk

# the project's checks, each with its own log; a failed one does not stop the others
SIGNOFF_CHECKS = scan-band scan-top reset-x reset-x-netlist 64x256-all flat-sta physical ir-sum mutant-equiv handoff

signoff-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    started=$$SECONDS; \
	    if $(MAKE) --no-print-directory check-$$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	        result=pass; \
	    else \
	        result=FAIL; \
	        failed=$$((failed + 1)); \
	    fi; \
	    echo "$$result check-$$check ($$((SECONDS - started)) s): $$(grep -E 'PASS|FAIL' $(CHECKS_DIR)/$$check.log | tail -1)"; \
	done; \
	echo "signoff-checks: $$failed of $(words $(SIGNOFF_CHECKS)) failed, logs in $(CHECKS_DIR)"; \
	[[ $$failed == 0 ]]

# the hand-off on its own against sign-off's port slacks
.PHONY: check-handoff
check-handoff: handoff-check

# scan shift through every chain
check-scan-band: $(STAGE_NETLISTS) platform
	scripts/scan_shift_sim.sh $(CHECKS_DIR)/scan_band $(BAND_NETLIST)

check-scan-top: $(STAGE_NETLISTS) platform
	scripts/scan_shift_sim.sh $(CHECKS_DIR)/scan_top $(BAND_NETLIST) $(TOP_NETLIST)

# four-state reset
check-reset-x:
	scripts/reset_x_sim.sh $(CHECKS_DIR)/reset_x

# equivalence proofs of the mutants that sign-off's draws leave alive
check-mutant-equiv:
	python3 scripts/mutant_equiv.py --out $(CHECKS_DIR)/mutant_equiv

check-reset-x-netlist: platform
	scripts/reset_x_sim.sh $(CHECKS_DIR)/reset_x_netlist build/tsa_band/synth.v build/tsa_top/synth.v

# withdrawn SRAM shape in every netlist that the flow writes and hands off
NETLISTS_64x256 = build/tsa_band/synth.v build/tsa_top/synth.v $(BAND_NETLIST) $(TOP_NETLIST) $(HANDOFF_NETLISTS)

check-64x256-all: $(STAGE_NETLISTS)
	@if scripts/check_no_64x256.sh $(NETLISTS_64x256); then \
	    echo "check-64x256-all: PASS, none in $(words $(NETLISTS_64x256)) netlists"; \
	else \
	    status=$$?; \
	    echo "check-64x256-all: FAIL (exit $$status)"; \
	    exit $$status; \
	fi

# own tests: each check must fail on its bad input. The mutant proofs' bad file holds three facts that hold,
# which bad entries need, and every other entry must fail
signoff-selftest: platform
	@mkdir -p $(CHECKS_DIR)
	@expect() { \
	    local name=$$1 code=$$2 text=$$3; shift 3; \
	    local status=0; \
	    "$$@" > $(CHECKS_DIR)/selftest_$$name.log 2>&1 || status=$$?; \
	    if [[ $$status != "$$code" ]] || ! grep -qF -- "$$text" $(CHECKS_DIR)/selftest_$$name.log; then \
	        echo "FAIL selftest $$name: exit $$status, expected $$code with \"$$text\" (log $(CHECKS_DIR)/selftest_$$name.log)"; \
	        return 1; \
	    fi; \
	    echo "pass selftest $$name: exit $$status with \"$$text\""; \
	}; \
	failed=0; \
	expect scan 1 "chain 2 matches no length or polarity" \
	    scripts/scan_shift_sim.sh $(CHECKS_DIR)/scan_selftest tests/cases/scan_shift_bad.v || failed=1; \
	expect reset-x 1 "unknown control output" \
	    scripts/reset_x_sim.sh -r rtl/tsa_clock_gate.sv=tests/cases/reset_x_clock_gate.sv $(CHECKS_DIR)/reset_x_selftest || failed=1; \
	expect 64x256-all 1 "buffer_bank/u_bank.u_mem" \
	    scripts/check_no_64x256.sh tests/cases/scan_shift_bad.v tests/cases/netlist_64x256.v || failed=1; \
	expect 64x256-missing 2 "is missing or empty" \
	    scripts/check_no_64x256.sh tests/cases/scan_shift_bad.v $(CHECKS_DIR)/no_such_netlist.v || failed=1; \
	expect handoff 0 "rejected as expected" $(MAKE) --no-print-directory handoff-selftest || failed=1; \
	expect handoff-check 0 "rejected as expected" $(MAKE) --no-print-directory handoff-check-selftest || failed=1; \
	expect mutant-equiv 1 "mutant_equiv: FAIL, 8 of 11 facts and cases not proved" \
	    python3 scripts/mutant_equiv.py --out $(CHECKS_DIR)/mutant_equiv_selftest \
	    tests/cases/mutant_equiv_bad.json || failed=1; \
	expect mutant-equiv-missing 2 "mutant_equiv: FAIL, cannot run" \
	    python3 scripts/mutant_equiv.py --out $(CHECKS_DIR)/mutant_equiv_selftest \
	    $(CHECKS_DIR)/no_such_cases.json || failed=1; \
	if $(MAKE) --no-print-directory physical-selftest > $(CHECKS_DIR)/selftest_physical.log 2>&1; then \
	    echo "pass selftest physical: flat timing, physical and IR sum checks rejected their bad inputs"; \
	else \
	    echo "FAIL selftest physical (log $(CHECKS_DIR)/selftest_physical.log)"; \
	    failed=1; \
	fi; \
	exit $$failed
