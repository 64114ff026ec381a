# ============================================================================
# checks.mk
# Own checks of the targets that sign-off does not measure
# ============================================================================

# make checks runs every check below on the present netlists and layouts and
# fails when any of them fails. make checks-bad runs each check once on a
# faulty input and fails when a check passes there.

include tools/sim.mk

CHECKS_DIR := build/checks

BANK_SYNTH_NETLIST := build/stq_bank/synth/stq_bank.v
TOP_SYNTH_NETLIST  := build/stq_top/synth/stq_top.v
BANK_FINAL_NETLIST := build/stq_bank/results/6_final.v
TOP_FINAL_NETLIST  := build/stq_top/results/6_final.v

MBIST_MAX_CYCLES := 20000

.PHONY: checks check-vt-hold sim-reset-x sim-mbist-netlist sim-scan-shift sim-bist-fault checks-bad \
        check-flat-timing check-floorplan check-spares check-handoff check-handoff-bad \
        check-edge-metal check-chain-ends check-floorplan-bad

# run_cases COUNT,COMMANDS runs all cases of a target before it fails, and
# keeps their lines in build/checks/<target>.txt. A case that ends without a
# PASS line fails.
define run_cases
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } 2>&1 | tee $(CHECKS_DIR)/$@.txt; \
	passed=$$(grep -c '^PASS ' $(CHECKS_DIR)/$@.txt); \
	if [ $$passed -ne $(1) ]; then echo "$@: $$passed of $(1) cases passed"; exit 1; fi
endef

checks:
	@status=0; \
	for target in check-vt-hold sim-reset-x sim-mbist-netlist sim-scan-shift sim-bist-fault \
	              check-flat-timing check-floorplan check-spares check-edge-metal \
	              check-chain-ends; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	grep -h -E '^(PASS|FAIL|SKIP) ' $(addprefix $(CHECKS_DIR)/,check-vt-hold.txt sim-reset-x.txt \
	  sim-mbist-netlist.txt sim-scan-shift.txt sim-bist-fault.txt check-flat-timing.txt check-floorplan.txt \
	  check-spares.txt check-edge-metal.txt check-chain-ends.txt) \
	  > $(CHECKS_DIR)/summary.txt; \
	echo "==== own checks"; cat $(CHECKS_DIR)/summary.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks on the present build
# ----------------------------------------------------------------------------

check-vt-hold:
	$(call run_cases,2, \
	  scripts/check_vt_hold.sh stq_bank; \
	  scripts/check_vt_hold.sh stq_top)

sim-reset-x:
	$(call run_cases,3, \
	  scripts/sim_reset_x.sh rtl; \
	  scripts/sim_reset_x.sh $(TOP_SYNTH_NETLIST) $(BANK_SYNTH_NETLIST) synthesized; \
	  scripts/sim_reset_x.sh $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) final)

sim-mbist-netlist:
	$(call run_cases,1, \
	  scripts/sim_mbist_netlist.sh $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(MBIST_MAX_CYCLES) final)

sim-scan-shift:
	$(call run_cases,2, \
	  scripts/sim_scan_shift.sh stq_bank $(BANK_FINAL_NETLIST) final; \
	  scripts/sim_scan_shift.sh stq_top $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) final)

# the bench's BIST_STATUS case on the RTL with a stuck read bit planted
sim-bist-fault:
	$(call run_cases,1, \
	  scripts/sim_bist_fault.sh)

# run_scripts COUNT,COMMANDS runs scripts that judge by their exit status,
# and passes when all COUNT of them end with 0.
define run_scripts
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } 2>&1 | tee $(CHECKS_DIR)/$@.txt; \
	passed=$$(grep -c -x 'exit 0' $(CHECKS_DIR)/$@.txt); \
	if [ $$passed -ne $(1) ]; then echo "$@: $$passed of $(1) scripts passed"; exit 1; fi
endef

check-flat-timing:
	$(call run_scripts,1, \
	  scripts/flat_timing.sh; echo "exit $$?")

check-floorplan:
	$(call run_scripts,2, \
	  scripts/check_floorplan.sh stq_bank; echo "exit $$?"; \
	  scripts/check_floorplan.sh stq_top; echo "exit $$?")

# Spare cells of each final layout against the map of their insertion.
check-spares:
	$(call run_cases,2, \
	  python3 scripts/check_spares.py stq_bank; \
	  python3 scripts/check_spares.py stq_top)

check-edge-metal:
	$(call run_cases,2, \
	  scripts/check_edge_metal.sh stq_bank; \
	  scripts/check_edge_metal.sh stq_top)

check-chain-ends:
	$(call run_cases,2, \
	  scripts/check_chain_ends.sh stq_bank; \
	  scripts/check_chain_ends.sh stq_top)

# Pins of the hand-off views of every level in HANDOFF_LEVELS, after make
# handoff has written them.
check-handoff:
	$(call run_cases,$(words $(HANDOFF_LEVELS)), \
	  for level in $(HANDOFF_LEVELS); do scripts/check_handoff.sh $$level; done)

# ----------------------------------------------------------------------------
# Each check on a faulty input
# ----------------------------------------------------------------------------

BAD_DIR := $(CHECKS_DIR)/bad
BAD_DEF := build/stq_bank/results/6_final.def

$(BAD_DIR)/stq_bank_slvt.def $(BAD_DIR)/stq_bank_hold.def: $(BAD_DIR)/stq_bank_%.def: $(BAD_DEF)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py $* $< $@

$(BAD_DIR)/stq_bank_spare_resized.def $(BAD_DIR)/stq_bank_spare_moved.def: $(BAD_DIR)/stq_bank_%.def: $(BAD_DEF)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py $* $< $@

$(BAD_DIR)/stq_top_unreset_output.v: $(TOP_SYNTH_NETLIST)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py unreset_output $< $@

$(BAD_DIR)/stq_bank_scan_cut.v $(BAD_DIR)/stq_bank_scan_enable.v: $(BAD_DIR)/stq_bank_%.v: $(BANK_FINAL_NETLIST)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py $* $< $@

# the top's latest stitched netlist, whose chain crossing clk and apb_pclk
# holds its first latch
TOP_SCAN_NETLIST := $(firstword $(wildcard $(TOP_FINAL_NETLIST) build/stq_top/cts.v) $(TOP_FINAL_NETLIST))

$(BAD_DIR)/stq_top_scan_no_lockup.v: $(TOP_SCAN_NETLIST)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py scan_no_lockup $< $@

$(BAD_DIR)/stq_bank_edge_wire.def: $(BAD_DEF)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py edge_wire $< $@

# A metal-only change made on the top's final DEF: one spare reconnected and
# listed as used, then that spare moved one site, resized or deleted, a
# second spare reconnected without being listed, and a list that names a
# buffer of the design. The spare check's --used option judges such a change
# against the DEF that it started from.
TOP_FINAL_DEF := build/stq_top/results/6_final.def

$(BAD_DIR)/stq_top_spare_used.def: $(TOP_FINAL_DEF)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py spare_used $< $@

USED_BAD_DEFS := $(addprefix $(BAD_DIR)/stq_top_,spare_used_moved.def spare_used_resized.def \
                   spare_used_removed.def spare_unlisted.def)

$(USED_BAD_DEFS): $(BAD_DIR)/stq_top_%.def: $(BAD_DIR)/stq_top_spare_used.def
	python3 scripts/make_bad_inputs.py $* $< $@

$(BAD_DIR)/stq_top_spare_used.tsv $(BAD_DIR)/stq_top_spare_used_moved.tsv: $(BAD_DIR)/%.tsv: $(BAD_DIR)/%.def
	python3 scripts/make_bad_inputs.py spare_used_list $< $@

$(BAD_DIR)/stq_top_not_spare.tsv: $(BAD_DIR)/stq_top_spare_used.def
	python3 scripts/make_bad_inputs.py not_spare_list $< $@

BANK_CHAIN_ENDS := build/stq_bank/reports/scan_chain_ends.tsv

$(BAD_DIR)/stq_bank_chain_end.tsv: $(BANK_CHAIN_ENDS)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py chain_end $< $@

BAD_INPUTS := $(addprefix $(BAD_DIR)/,stq_bank_slvt.def stq_bank_hold.def stq_top_unreset_output.v \
                stq_bank_scan_cut.v stq_bank_scan_enable.v stq_top_scan_no_lockup.v \
                stq_bank_spare_resized.def stq_bank_spare_moved.def stq_bank_edge_wire.def \
                stq_bank_chain_end.tsv stq_top_spare_used.def stq_top_spare_used.tsv \
                stq_top_spare_used_moved.tsv stq_top_not_spare.tsv) $(USED_BAD_DEFS)

# Faults of the top's ring and intake for the floorplan check's final stage:
# one ring input path detoured, one planned ring cell resized and one moved,
# and one intake cell below the north band, each made from the top's final
# DEF. FLOORPLAN_BAD_BUILD names the top build to start from and
# FLOORPLAN_BAD_PLAN its table of planned ring cells. A layout made before
# the ring plan has no such table, and takes the stand-in that
# make_bad_inputs.py writes from its final DEF
# (FLOORPLAN_BAD_PLAN=$(BAD_DIR)/stq_top_ring_plan_standin.tsv).
FLOORPLAN_BAD_BUILD ?= build/stq_top
FLOORPLAN_BAD_PLAN  ?= $(FLOORPLAN_BAD_BUILD)/reports/ring_plan.tsv
FLOORPLAN_BAD_DEFS  := $(addprefix $(BAD_DIR)/stq_top_,ring_detour.def intake_moved.def)
FLOORPLAN_HELD_DEFS := $(addprefix $(BAD_DIR)/stq_top_,ring_held_resized.def ring_held_moved.def)

$(BAD_DIR)/stq_top_ring_plan_standin.tsv: $(FLOORPLAN_BAD_BUILD)/final.def
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py ring_plan_standin $< $@

$(FLOORPLAN_BAD_DEFS): $(BAD_DIR)/stq_top_%.def: $(FLOORPLAN_BAD_BUILD)/final.def
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py $* $< $@

$(FLOORPLAN_HELD_DEFS): $(BAD_DIR)/stq_top_%.def: $(FLOORPLAN_BAD_BUILD)/final.def $(FLOORPLAN_BAD_PLAN)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py $* $< $@ --plan $(FLOORPLAN_BAD_PLAN)

BAD_INPUTS += $(FLOORPLAN_BAD_DEFS) $(FLOORPLAN_HELD_DEFS)

# A case passes here only when its check prints FAIL and exits non-zero.
define expect_failure
	if $(1) > $(BAD_DIR)/case.txt 2>&1; then \
	  echo "NOT SEEN $(2): the check passed"; \
	elif grep -q '^FAIL' $(BAD_DIR)/case.txt; then \
	  echo "SEEN $(2): $$(grep '^FAIL' $(BAD_DIR)/case.txt | tail -1)"; \
	else \
	  echo "NOT SEEN $(2): no FAIL line"; \
	fi;
endef

# The spare check with a used list also runs once on a good input, which
# must pass.
define expect_pass
	if $(1) > $(BAD_DIR)/case.txt 2>&1 && grep -q '^PASS' $(BAD_DIR)/case.txt; then \
	  echo "SEEN $(2): $$(grep '^PASS' $(BAD_DIR)/case.txt | tail -1)"; \
	else \
	  echo "NOT SEEN $(2): $$(grep '^FAIL' $(BAD_DIR)/case.txt | tail -1)"; \
	fi;
endef

# A case of one rule passes only when the check exits non-zero with a FAIL
# line that matches the pattern, since a layout can fail other rules too.
define expect_failure_of
	if $(1) > $(BAD_DIR)/case.txt 2>&1; then \
	  echo "NOT SEEN $(3): the check passed"; \
	elif grep -q -E '$(strip $(2))' $(BAD_DIR)/case.txt; then \
	  echo "SEEN $(3): $$(grep -E '$(strip $(2))' $(BAD_DIR)/case.txt | tail -1)"; \
	else \
	  echo "NOT SEEN $(3): no FAIL line of its rule"; \
	fi;
endef

FLOORPLAN_FINAL = CHECK_BUILD=$(FLOORPLAN_BAD_BUILD) CHECK_STAGES=final CHECK_RING_PLAN=$(FLOORPLAN_BAD_PLAN) \
                  CHECK_RING_TABLE=$(BAD_DIR)/stq_top_$(1)_ring_paths.tsv \
                  scripts/check_floorplan.sh stq_top $(FLOORPLAN_BAD_BUILD)/place.def \
                  $(FLOORPLAN_BAD_BUILD)/floorplan.def $(2)

FLOORPLAN_BAD_CASES = \
	$(call expect_pass,$(call FLOORPLAN_FINAL,final,$(FLOORPLAN_BAD_BUILD)/final.def),final top as routed) \
	$(call expect_failure_of,$(call FLOORPLAN_FINAL,ring_detour,$(BAD_DIR)/stq_top_ring_detour.def), \
	  ^FAIL ring_input_wire .*ring_eastbound_in\[2\] [0-9.]+,ring input path detoured 50 um) \
	$(call expect_failure_of,$(call FLOORPLAN_FINAL,ring_held_resized,$(BAD_DIR)/stq_top_ring_held_resized.def), \
	  ^FAIL ring_held_cells .* 1 resized,planned ring cell resized) \
	$(call expect_failure_of,$(call FLOORPLAN_FINAL,ring_held_moved,$(BAD_DIR)/stq_top_ring_held_moved.def), \
	  ^FAIL ring_held_cells .* 1 moved,planned ring cell moved 20 sites) \
	$(call expect_failure_of,$(call FLOORPLAN_FINAL,intake_moved,$(BAD_DIR)/stq_top_intake_moved.def), \
	  ^FAIL intake_band .* 1 below,intake cell below the north band)

USED_SPARES = python3 scripts/check_spares.py stq_top $(BAD_DIR)/stq_top_$(1).def \
                --used $(BAD_DIR)/stq_top_$(2).tsv --base $(TOP_FINAL_DEF)

checks-bad: $(BAD_INPUTS)
	@{ \
	$(call expect_failure,scripts/check_vt_hold.sh stq_bank $(BAD_DIR)/stq_bank_slvt.def,SLVT cells) \
	$(call expect_failure,scripts/check_vt_hold.sh stq_bank $(BAD_DIR)/stq_bank_hold.def,hold buffers) \
	$(call expect_failure,scripts/sim_reset_x.sh $(BAD_DIR)/stq_top_unreset_output.v $(BANK_SYNTH_NETLIST) bad_unreset_output,unreset output) \
	$(call expect_failure,scripts/sim_mbist_netlist.sh $(TOP_SYNTH_NETLIST) $(BANK_FINAL_NETLIST) 100 bad_limit_100,BIST limit of 100 cycles) \
	$(call expect_failure,scripts/sim_scan_shift.sh stq_bank $(BAD_DIR)/stq_bank_scan_cut.v bad_scan_cut,cut chain link) \
	$(call expect_failure,scripts/sim_scan_shift.sh stq_bank $(BAD_DIR)/stq_bank_scan_enable.v bad_scan_enable,flop without scan_en) \
	$(call expect_failure,scripts/sim_scan_shift.sh stq_top $(BAD_DIR)/stq_top_scan_no_lockup.v $(BANK_FINAL_NETLIST) bad_scan_no_lockup,crossing without lockup latch) \
	$(call expect_failure,python3 scripts/check_spares.py stq_bank $(BAD_DIR)/stq_bank_spare_resized.def,resized spare flop) \
	$(call expect_failure,python3 scripts/check_spares.py stq_bank $(BAD_DIR)/stq_bank_spare_moved.def,moved spare flop) \
	$(call expect_pass,$(call USED_SPARES,spare_used,spare_used),spare reconnected and listed) \
	$(call expect_failure,$(call USED_SPARES,spare_used_moved,spare_used_moved),used spare moved one site) \
	$(call expect_failure,$(call USED_SPARES,spare_used_resized,spare_used),used spare resized) \
	$(call expect_failure,$(call USED_SPARES,spare_used_removed,spare_used),used spare deleted) \
	$(call expect_failure,$(call USED_SPARES,spare_unlisted,spare_used),spare reconnected but not listed) \
	$(call expect_failure,$(call USED_SPARES,spare_used,not_spare),buffer listed as a used spare) \
	$(call expect_failure,scripts/check_edge_metal.sh stq_bank $(BAD_DIR)/stq_bank_edge_wire.def,wire inside the edge keep-out) \
	$(call expect_failure,scripts/check_chain_ends.sh stq_bank $(BAD_DIR)/stq_bank_chain_end.tsv,chain end named elsewhere) \
	$(FLOORPLAN_BAD_CASES) \
	} | tee $(CHECKS_DIR)/checks-bad.txt; \
	! grep -q '^NOT SEEN' $(CHECKS_DIR)/checks-bad.txt

# The floorplan check's final-stage cases alone, for a top build that has
# no bank or netlists beside it.
check-floorplan-bad: $(FLOORPLAN_BAD_DEFS) $(FLOORPLAN_HELD_DEFS)
	@{ \
	$(FLOORPLAN_BAD_CASES) \
	} | tee $(CHECKS_DIR)/check-floorplan-bad.txt; \
	! grep -q '^NOT SEEN' $(CHECKS_DIR)/check-floorplan-bad.txt

# The hand-off check on the top's LEF with one pin renamed. It stands apart
# from checks-bad because it needs the hand-off views.
HANDOFF_LEF := build/handoff/stq_top/stq_top.lef

$(BAD_DIR)/stq_top_pin_renamed.lef: $(HANDOFF_LEF)
	@mkdir -p $(BAD_DIR)
	python3 scripts/make_bad_inputs.py pin_renamed $< $@

check-handoff-bad: $(BAD_DIR)/stq_top_pin_renamed.lef
	@{ \
	$(call expect_failure,scripts/check_handoff.sh stq_top $(BAD_DIR)/stq_top_pin_renamed.lef,renamed LEF pin) \
	} | tee $(CHECKS_DIR)/check-handoff-bad.txt; \
	! grep -q '^NOT SEEN' $(CHECKS_DIR)/check-handoff-bad.txt
