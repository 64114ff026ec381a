# ============================================================================
# ci.mk
# Continuous-integration steps of every landing
# ============================================================================

# make ci runs the steps below in this order and stops at the first failure.
# CI_MUTANTS=0 leaves the mutants out of the top's bench run while the bench
# does not pass yet.
CI_MUTANTS ?= 1
CI_JOBS    ?= 12

CI_DIR  := build/ci
CI_BANK := $(CI_DIR)/stq_bank

CI_STEPS := bench-bank bench-top \
            place-bank checks-bank \
            proof-bank \
            early-bank early-top \
            floorplan-bank

# ----------------------------------------------------------------------------
# Global placement of a level
# ----------------------------------------------------------------------------

# The flow's own stages up to global placement, with its DEF, netlist and
# timing. The results of later stages stay, since the abstract of a placed
# level reads them.
GLOBAL_PLACE_DEF := $(BUILD)/global_place.def

$(GLOBAL_PLACE_DEF): $(FLOORPLAN_DEF) $(call stamps,$(PLACE_HOOKS))
	rm -f $(RESULTS)/3_1_* $(RESULTS)/3_2_* $(RESULTS)/3_3_*
	$(ORFS) 3_3_place_gp
	$(call stage_views,3_3_place_gp,global_place,placement)

.PHONY: global-place
global-place: $(GLOBAL_PLACE_DEF)

# ----------------------------------------------------------------------------
# Step sequence
# ----------------------------------------------------------------------------

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; left="$(CI_STEPS)"; \
	for step in $(CI_STEPS); do \
	  left=$${left#*$$step}; \
	  echo "==== ci-$$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	    echo "==== ci-$$step passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "==== ci-$$step FAILED after $$(($$(date +%s) - start)) s; not run:$${left:- none}"; \
	    break; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# A run passes on exit status 0 with a PASS, OPEN or PARTIAL verdict. Its log
# lies beside the output folder, which the command empties first.
define ci_signoff
	mkdir -p $(dir $(2))
	{ signoff run $(1) -j $(CI_JOBS) --out $(2) $(3); echo $$? > $(2).status; } 2>&1 | tee $(2).log
	status=$$(cat $(2).status); verdict=$$(grep '^SIGNOFF ' $(2).log | tail -1); \
	echo "signoff exit $$status: $${verdict:-no verdict line}"; \
	test "$$status" -eq 0 && echo "$$verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)'
endef

CI_COMMA        := ,
# Coverage is judged from the RTL freeze on.
CI_BENCH_CHECKS := lock,design,bench,coverage
CI_TOP_CHECKS   := $(CI_BENCH_CHECKS)$(if $(filter 1,$(CI_MUTANTS)),$(CI_COMMA)mutants)

ci-bench-bank:
	$(call ci_signoff,signoff/stq_bank.toml,$(CI_DIR)/signoff/stq_bank,--only $(CI_BENCH_CHECKS))

ci-bench-top:
	$(if $(filter 1,$(CI_MUTANTS)),,@echo "mutants left out: CI_MUTANTS=$(CI_MUTANTS)")
	$(call ci_signoff,signoff/stq_top.toml,$(CI_DIR)/signoff/stq_top,--only $(CI_TOP_CHECKS))

# ----------------------------------------------------------------------------
# Bank flow to global placement, its checks and its proof
# ----------------------------------------------------------------------------

# The bank is built in a folder of its own, so that CI leaves the team's
# build/stq_bank as it is.
CI_BANK_MAKE = $(MAKE) --no-print-directory LEVEL=stq_bank BUILD=$(CI_BANK)

ci-place-bank:
	$(CI_BANK_MAKE) global-place

CI_BANK_SDC := constraints/stq_bank/flow.sdc
CI_BANK_MODE_SDC := $(addprefix constraints/stq_bank/,func.sdc shift.sdc capture.sdc mbist.sdc abstract.sdc)

ci-checks-bank:
	. $(CI_BANK)/layout.env && \
	CI_LEVEL=stq_bank CI_ODB=$(CI_BANK)/results/3_3_place_gp.odb \
	CI_SDC=$(CI_BANK_SDC) CI_MODE_SDCS="$(CI_BANK_MODE_SDC)" \
	  $(LAYOUT_SHELL) -no_init -threads $(THREADS) -exit flow/scripts/ci_checks.tcl \
	  > $(CI_BANK)/ci_checks.log 2>&1; \
	  status=$$?; grep -v '^read ' $(CI_BANK)/ci_checks.log; \
	  test $$status -eq 0 && grep -qx 'ci_checks stq_bank: 0 failed' $(CI_BANK)/ci_checks.log

# The placed netlist's module header has one port a line, where the removal
# of scan_out before the proof does not find it. The copy that is proved has
# scan_out joined to the line before.
CI_BANK_PROOF := $(CI_BANK)/global_place.proof.v

$(CI_BANK_PROOF): $(CI_BANK)/global_place.v
	sed -e '/,$$/{N;s/,\n *scan_out *);/, scan_out);/;P;D}' $< > $@

# The swapped flops take scan_en as a select, so the proof holds it at 0.
ci-proof-bank: $(CI_BANK_PROOF)
	$(CI_BANK_MAKE) PROOF_NETLIST=$(CI_BANK_PROOF) PROOF_CONSTANTS='{scan_en: 0}' proof

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------

ci-early-bank:
	$(call ci_signoff,signoff/stq_bank.toml,$(CI_DIR)/signoff/stq_bank.early,--early $(CI_BANK)/global_place.def)

# The top is not placed in CI, so its synthesized netlist is judged. Its
# synthesis first builds the bank's views in build/stq_bank.
ci-early-top:
	$(MAKE) --no-print-directory LEVEL=stq_top synth
	$(call ci_signoff,signoff/stq_top.toml,$(CI_DIR)/signoff/stq_top.early,--early build/stq_top/synth/stq_top.v)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

ci-floorplan-bank:
	CHECK_BUILD=$(CI_BANK) CHECK_LEGALIZED=0 scripts/check_floorplan.sh stq_bank \
	  $(CI_BANK)/global_place.def $(CI_BANK)/floorplan.def
