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

# Release 1.2 changes the routed 1.1 top by a metal-only ECO. Its RTL is the
# top's, patched in a copy under build/, and its layout starts from the 1.1
# top's final database.
ECO_TOP_RTL := $(patsubst rtl/top/%,build/stq_top_eco/src/rtl/top/%,$(sort $(wildcard rtl/top/*.sv)))

RTL_stq_top_eco          := $(RTL_stq_bank) $(ECO_TOP_RTL)
BLOCKS_stq_top_eco       := stq_bank
SOURCE_LEVEL_stq_top_eco := stq_top
ECO_BASE_stq_top_eco     := stq_top
ECO_START_stq_top_eco    := build/stq_top/results/6_final.odb
ECO_SCRIPT_stq_top_eco   := eco/queue_empty/layout.tcl

# make handoff delivers the bank and the changed top, whose spare map marks
# the spares that the ECO used and whose views carry the ECO list.
# HANDOFF_LEVELS="stq_bank stq_top" delivers the 1.1 top instead.
HANDOFF_LEVELS              ?= stq_bank stq_top_eco
HANDOFF_USED_stq_top_eco    := build/stq_top_eco/reports/eco_spares.tsv
HANDOFF_REPORTS_stq_top_eco := eco_list.txt eco_list.tsv

-include model/model.mk
include tools/flow.mk
-include ci.mk
-include eco/eco.mk
include scripts/checks.mk

# The patched copy comes from make eco-sources.
$(ECO_TOP_RTL): $(ECO_DONE) ;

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
# bank comes first, since the top's check loads the bank's LEF. Each level
# that an ECO changes gets its abstract first, which the check of the changed
# level's LEF reads, so that a rebuilt base also starts its ECO again.
HANDOFF_BASES := $(sort $(foreach level,$(HANDOFF_LEVELS),$(ECO_BASE_$(level))))

handoff:
	for level in $(HANDOFF_BASES); do \
	  $(MAKE) --no-print-directory LEVEL=$$level abstract || exit 1; \
	done
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-level || exit 1; \
	done
	$(MAKE) --no-print-directory check-handoff

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# The bank's whole sign-off run goes side by side with the top's layout, and
# the changed top's run follows the bank's, since it needs the bank's pass on
# the same GDS and RTL. Each run empties its own folder. make -j2 signoff lets
# the two go together, and SIGNOFF_FLAGS passes --record or --release. The
# own checks then run on the 1.1 top and on the changed top, and both must
# pass. signoff-top stays for the 1.1 top's own sign-off run.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-top signoff-top-eco bank-views top-gds top-eco-gds

signoff: signoff-top-eco
	status=0; \
	$(MAKE) -j1 --no-print-directory checks || status=1; \
	$(MAKE) -j1 --no-print-directory checks-eco || status=1; \
	exit $$status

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

top-eco-gds: top-gds
	$(MAKE) -j1 --no-print-directory LEVEL=stq_top_eco gds abstract

signoff-top-eco: signoff-bank top-eco-gds
	signoff run signoff/stq_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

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
# The nets that the ECO changed, alone, over the changed top.
runs/stq_top_eco_nets.png: scripts/eco_picture.tcl
	. $(PICTURE_BUILD)/stq_top_eco/layout.env && \
	QT_QPA_PLATFORM=offscreen VIEW_PIXELS=900 VIEW_IMAGE=$@ \
	VIEW_DEF=$(PICTURE_BUILD)/stq_top_eco/results/6_final.def \
	VIEW_NETS=$(PICTURE_BUILD)/stq_top_eco/reports/eco_nets.tsv \
	  $(OPENROAD) -no_init -exit scripts/eco_picture.tcl > $(PICTURE_BUILD)/picture_stq_top_eco_nets.log 2>&1

runs/stq_top_floorplan.png: VIEW_SUPPLY := 0
runs/stq_top_supply.png:    VIEW_SUPPLY := 1

runs/stq_top_floorplan.png runs/stq_top_supply.png: scripts/floorplan_picture.tcl
	. $(PICTURE_BUILD)/stq_bank/layout.env && BANK_LEFS="$$ADDITIONAL_LEFS" && \
	. $(PICTURE_BUILD)/stq_top/layout.env && \
	QT_QPA_PLATFORM=offscreen VIEW_PIXELS=1200 VIEW_IMAGE=$@ VIEW_SUPPLY=$(VIEW_SUPPLY) \
	VIEW_DEF=$(PICTURE_BUILD)/stq_top/final.def \
	VIEW_BLOCK_DEF=$(PICTURE_BUILD)/stq_bank/final.def VIEW_BLOCK_LEFS="$$BANK_LEFS" \
	  $(OPENROAD) -no_init -exit scripts/floorplan_picture.tcl > $(PICTURE_BUILD)/picture_$(notdir $(basename $@)).log 2>&1
