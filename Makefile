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

-include model/model.mk
include tools/flow.mk
-include ci.mk
include scripts/checks.mk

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
HANDOFF_LEVELS := stq_bank stq_top

handoff:
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-level || exit 1; \
	done
	$(MAKE) --no-print-directory check-handoff

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# The bank is signed off first, since the top's run needs its pass on the
# same GDS and RTL. Each run empties its own folder.
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-bank signoff-top

signoff: signoff-top checks

signoff-bank:
	$(MAKE) --no-print-directory LEVEL=stq_bank gds abstract
	signoff run signoff/stq_bank.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-bank
	$(MAKE) --no-print-directory LEVEL=stq_top gds
	signoff run signoff/stq_top.toml -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Pictures of the run records
# ----------------------------------------------------------------------------

# runs/LEVEL_STAGE.png from build/LEVEL/STAGE.def, PICTURE_PIXELS wide
PICTURE_PIXELS ?= 600

runs/%.png: scripts/run_picture.tcl
	. build/$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))/layout.env && \
	QT_QPA_PLATFORM=offscreen VIEW_PIXELS=$(PICTURE_PIXELS) VIEW_IMAGE=$@ \
	VIEW_DEF=build/$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))/$(lastword $(subst _, ,$*)).def \
	  $(OPENROAD) -no_init -exit scripts/run_picture.tcl > build/picture_$*.log 2>&1
