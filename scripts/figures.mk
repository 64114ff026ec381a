# ============================================================================
# figures.mk
# Figures of a final layout that the run records explain
# ============================================================================

# make figures LEVEL_DIR=build writes the marker classes, the cell growth and
# the bus wire by layer of the top's final layout. make figures-bad runs each
# script once on a DEF cut short, and the marker classes once more on a cut
# marker report, and fails when a script passes there.

FIGURES_BUILD ?= build
MARKER_DIR    := $(FIGURES_BUILD)/stq_top/drc_markers
MARKER_DEF    := $(FIGURES_BUILD)/stq_top/results/6_final.def

# Gcell steps beside the DEF's own, in DEF units (2.428 and 3.0 um).
MARKER_STEPS  := 2428 3000

.PHONY: figures drc-markers cell-growth ring-layers figures-bad

figures: drc-markers cell-growth ring-layers

$(MARKER_DIR)/markers.rpt: $(MARKER_DEF) scripts/drc_markers.tcl
	@mkdir -p $(MARKER_DIR)
	. $(FIGURES_BUILD)/stq_top/layout.env && \
	  MARKER_DEF=$(MARKER_DEF) MARKER_FILE=$@ THREADS=$(THREADS) \
	  $(OPENROAD) -exit -no_init scripts/drc_markers.tcl > $(MARKER_DIR)/markers.log 2>&1

$(MARKER_DIR)/markers_%.rpt: $(MARKER_DEF) scripts/drc_markers.tcl
	@mkdir -p $(MARKER_DIR)
	. $(FIGURES_BUILD)/stq_top/layout.env && \
	  MARKER_DEF=$(MARKER_DEF) MARKER_FILE=$@ GCELL_STEP=$* THREADS=$(THREADS) \
	  $(OPENROAD) -exit -no_init scripts/drc_markers.tcl > $(MARKER_DIR)/markers_$*.log 2>&1

drc-markers: $(MARKER_DIR)/markers.rpt $(MARKER_STEPS:%=$(MARKER_DIR)/markers_%.rpt)
	python3 scripts/drc_markers.py $(FIGURES_BUILD) | tee $(MARKER_DIR)/classes.txt

cell-growth:
	python3 scripts/cell_growth.py $(FIGURES_BUILD) | tee $(FIGURES_BUILD)/stq_top/cell_growth.txt
	python3 scripts/cell_growth.py $(FIGURES_BUILD) stq_bank | tee $(FIGURES_BUILD)/stq_bank/cell_growth.txt

ring-layers:
	python3 scripts/ring_layers.py $(FIGURES_BUILD) | tee $(FIGURES_BUILD)/stq_top/ring_layers.txt

# ----------------------------------------------------------------------------
# Workload power and repair cells by class
# ----------------------------------------------------------------------------

# make power-breakdown splits the sign-off power table of the bank and the
# top by kind of cell, and make repair-classes sorts both levels' repair
# cells by net class and stage. POWER_TOP names the top's sign-off level
# (stq_top_eco on the build of release 1.2).
POWER_TOP ?= stq_top

.PHONY: power-breakdown repair-classes measure-bad

power-breakdown:
	python3 scripts/power_breakdown.py $(FIGURES_BUILD) stq_bank | tee $(FIGURES_BUILD)/stq_bank/power_breakdown.txt
	python3 scripts/power_breakdown.py $(FIGURES_BUILD) $(POWER_TOP) | tee $(FIGURES_BUILD)/$(POWER_TOP)/power_breakdown.txt

repair-classes:
	python3 scripts/repair_classes.py $(FIGURES_BUILD) stq_bank | tee $(FIGURES_BUILD)/stq_bank/repair_classes.txt
	python3 scripts/repair_classes.py $(FIGURES_BUILD) stq_top | tee $(FIGURES_BUILD)/stq_top/repair_classes.txt

# The bank's power table cut short, with one line broken and missing, and
# the bank's place.v missing; each run must fail.
MEASURE_BAD := $(abspath build)/measure_bad
MEASURE_SRC := $(abspath $(FIGURES_BUILD))

measure-bad:
	@rm -rf $(MEASURE_BAD) && mkdir -p $(MEASURE_BAD)/stq_bank $(MEASURE_BAD)/signoff/stq_bank/power
	@for item in layout.env synth results cts.v logs; do \
	  ln -s $(MEASURE_SRC)/stq_bank/$$item $(MEASURE_BAD)/stq_bank/$$item; done
	@ln -s $(MEASURE_SRC)/signoff/stq_bank/report.json $(MEASURE_BAD)/signoff/stq_bank/report.json
	@table=$(MEASURE_SRC)/signoff/stq_bank/power/instances.tsv; \
	bad=$(MEASURE_BAD)/signoff/stq_bank/power/instances.tsv; \
	status=0; \
	expect_fail() { if python3 scripts/$$1.py $(MEASURE_BAD) stq_bank > $(MEASURE_BAD)/$$2.txt 2>&1 \
	                   || ! grep -q '^FAIL' $(MEASURE_BAD)/$$2.txt; then echo "$$1 passed on $$2"; status=1; \
	                else echo "$$1 failed as it must on $$2: $$(tail -n 1 $(MEASURE_BAD)/$$2.txt)"; fi; }; \
	head -n $$(( $$(wc -l < $$table) * 3 / 4 )) $$table > $$bad; expect_fail power_breakdown table_cut; \
	sed '100s/\t[^\t]*$$/\tnan?/' $$table > $$bad; expect_fail power_breakdown table_broken; \
	rm -f $$bad; expect_fail power_breakdown table_missing; \
	expect_fail repair_classes place_missing; \
	exit $$status

# faulty inputs: the final DEF cut in its NETS section, then the marker
# report cut inside a marker
BAD_BUILD := $(FIGURES_BUILD)/figures_bad

figures-bad:
	@rm -rf $(BAD_BUILD) && mkdir -p $(BAD_BUILD)/stq_top/results $(BAD_BUILD)/stq_top/drc_markers
	@cp -r $(FIGURES_BUILD)/stq_top/layout.env $(FIGURES_BUILD)/stq_top/synth \
	  $(FIGURES_BUILD)/stq_top/place.v $(FIGURES_BUILD)/stq_top/cts.v $(BAD_BUILD)/stq_top/
	@cp $(MARKER_DIR)/markers*.rpt $(BAD_BUILD)/stq_top/drc_markers/
	@head -c $$(( $$(stat -c %s $(MARKER_DEF)) * 3 / 4 )) $(MARKER_DEF) > $(BAD_BUILD)/stq_top/results/6_final.def
	@status=0; \
	for script in drc_markers cell_growth ring_layers; do \
	  if python3 scripts/$$script.py $(BAD_BUILD) > $(BAD_BUILD)/$$script.txt 2>&1; then \
	    echo "$$script passed on a DEF cut short"; status=1; \
	  else \
	    echo "$$script failed as it must: $$(tail -n 1 $(BAD_BUILD)/$$script.txt)"; \
	  fi; \
	done; \
	cp $(MARKER_DEF) $(BAD_BUILD)/stq_top/results/6_final.def; \
	head -c 40000 $(MARKER_DIR)/markers.rpt > $(BAD_BUILD)/stq_top/drc_markers/markers.rpt; \
	if python3 scripts/drc_markers.py $(BAD_BUILD) > $(BAD_BUILD)/drc_markers_cut.txt 2>&1; then \
	  echo "drc_markers passed on a marker report cut short"; status=1; \
	else \
	  echo "drc_markers failed as it must: $$(tail -n 1 $(BAD_BUILD)/drc_markers_cut.txt)"; \
	fi; exit $$status
