# ============================================================================
# Makefile
# Synthesis, layout, abstracts and proofs of each level
# ============================================================================

# make LEVEL=stq_top place builds the top the same way, after the bank's
# abstract.
LEVEL ?= stq_bank

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

COMMON_RTL   := rtl/common/stq_pkg.sv $(filter-out rtl/common/stq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_stq_bank := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
RTL_stq_top  := $(RTL_stq_bank) $(sort $(wildcard rtl/top/*.sv))

BLOCKS_stq_top := stq_bank

# make handoff delivers the views of these levels, the bank first.
HANDOFF_LEVELS ?= stq_bank stq_top

-include model/model.mk
include tools/flow.mk
-include ci.mk
include scripts/checks.mk
include scripts/figures.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final gds abstract handoff clean

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
place:     $(PLACE_DEF)
cts:       $(CTS_DEF)
route:     $(ROUTE_ODB)
final:     $(FINAL_DEF)
gds:       $(FINAL_GDS)
abstract:  $(ABSTRACT_VIEWS)
clean:     clean-level

# ----------------------------------------------------------------------------
# Hand-off of both levels
# ----------------------------------------------------------------------------

# Views of every level in build/handoff/, then the check of their pins. The
# bank comes first, since the top's check loads the bank's LEF.
handoff:
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-level || exit 1; \
	done
	$(MAKE) --no-print-directory check-handoff

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# The bank's whole sign-off run goes side by side with the top's layout, and
# the top's run follows the bank's, since it needs the bank's pass on the
# same GDS and RTL. Each run empties its own folder. make -j2 signoff lets
# the two go together, and SIGNOFF_FLAGS passes --record or --release. The
# own checks run after both, and make signoff fails when any of them fails.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-top bank-views top-gds

signoff: signoff-top
	$(MAKE) -j1 --no-print-directory checks

# Each level's build runs one step at a time: the stage scripts' own make
# loses its prerequisites when it runs steps side by side.
bank-views:
	$(MAKE) -j1 --no-print-directory LEVEL=stq_bank gds abstract

signoff-bank: bank-views
	signoff run signoff/stq_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

top-gds: bank-views
	$(MAKE) -j1 --no-print-directory LEVEL=stq_top gds

signoff-top: signoff-bank top-gds
	signoff run signoff/stq_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Pictures of the run records
# ----------------------------------------------------------------------------

# runs/LEVEL_STAGE.png from build/LEVEL/STAGE.def, PICTURE_PIXELS wide.
# PICTURE_BUILD names another build folder to draw from.
PICTURE_PIXELS ?= 600
PICTURE_BUILD  ?= build

runs/%.png: scripts/run_picture.tcl
	. $(PICTURE_BUILD)/$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))/layout.env && \
	QT_QPA_PLATFORM=offscreen VIEW_PIXELS=$(PICTURE_PIXELS) VIEW_IMAGE=$@ \
	VIEW_DEF=$(PICTURE_BUILD)/$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))/$(lastword $(subst _, ,$*)).def \
	  $(OPENROAD) -no_init -exit scripts/run_picture.tcl > $(PICTURE_BUILD)/picture_$*.log 2>&1

# The routed top's floorplan for the README, and its M8 and M9 supply mesh for
# the IR record, with the banks' register files placed from the bank's final
# DEF.
runs/stq_top_floorplan.png: VIEW_SUPPLY := 0
runs/stq_top_supply.png:    VIEW_SUPPLY := 1

runs/stq_top_floorplan.png runs/stq_top_supply.png: scripts/floorplan_picture.tcl
	. $(PICTURE_BUILD)/stq_bank/layout.env && BANK_LEFS="$$ADDITIONAL_LEFS" && \
	. $(PICTURE_BUILD)/stq_top/layout.env && \
	QT_QPA_PLATFORM=offscreen VIEW_PIXELS=1200 VIEW_IMAGE=$@ VIEW_SUPPLY=$(VIEW_SUPPLY) \
	VIEW_DEF=$(PICTURE_BUILD)/stq_top/final.def \
	VIEW_BLOCK_DEF=$(PICTURE_BUILD)/stq_bank/final.def VIEW_BLOCK_LEFS="$$BANK_LEFS" \
	  $(OPENROAD) -no_init -exit scripts/floorplan_picture.tcl > $(PICTURE_BUILD)/picture_$(notdir $(basename $@)).log 2>&1
