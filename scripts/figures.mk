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

# ----------------------------------------------------------------------------
# Layers that the ECO changes
# ----------------------------------------------------------------------------

# make compare-layers XORs the top's GDS before and after the ECO, layer by
# layer, and writes the table that the ECO list reads. Both GDS files are
# merged with the bank's GDS, which the ECO leaves as it is, so the XOR
# covers the bank as well.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYERS_BEFORE  := $(FIGURES_BUILD)/stq_top/results/6_final.gds
LAYERS_AFTER   := $(FIGURES_BUILD)/stq_top_eco/results/6_final.gds
LAYERS_REPORTS := $(FIGURES_BUILD)/stq_top_eco/reports

.PHONY: compare-layers compare-layers-bad

compare-layers:
	@mkdir -p $(LAYERS_REPORTS)
	@rm -f $(LAYERS_REPORTS)/layers_changed.tsv
	@. $(FIGURES_BUILD)/stq_top/layout.env && \
	{ $(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYERS_BEFORE) $(LAYERS_AFTER) \
	    --tsv $(LAYERS_REPORTS)/layers_changed.tsv --threads $(THREADS) \
	    > $(LAYERS_REPORTS)/layers_changed.txt 2>&1; \
	  status=$$?; cat $(LAYERS_REPORTS)/layers_changed.txt; exit $$status; }

# The table as a file, for the hand-off of the changed top.
$(LAYERS_REPORTS)/layers_changed.tsv: $(LAYERS_BEFORE) $(LAYERS_AFTER) scripts/compare_layers.py
	$(MAKE) --no-print-directory compare-layers

# The comparison of the top's GDS with itself, with a copy that holds one
# square more on M4 in the top cell and on V3 in the bank's cell, with a
# missing file and with a copy cut short. Only the second may name a layer,
# and it must name exactly M4 with one polygon and V3 with one polygon in
# each of the four banks.
LAYERS_BAD := $(FIGURES_BUILD)/layers_bad

compare-layers-bad:
	@rm -rf $(LAYERS_BAD) && mkdir -p $(LAYERS_BAD)
	$(KLAYOUT_PYTHON) scripts/make_bad_inputs.py layers_altered $(LAYERS_BEFORE) $(LAYERS_BAD)/stq_top_altered.gds
	@head -c 1000000 $(LAYERS_BEFORE) > $(LAYERS_BAD)/stq_top_cut.gds
	@. $(FIGURES_BUILD)/stq_top/layout.env && \
	compare() { $(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYERS_BEFORE) $$2 --threads 2 \
	              --tsv $(LAYERS_BAD)/$$1.tsv > $(LAYERS_BAD)/$$1.txt 2>&1; echo $$? > $(LAYERS_BAD)/$$1.status; }; \
	compare same $(LAYERS_BEFORE) & compare altered $(LAYERS_BAD)/stq_top_altered.gds & \
	compare missing $(LAYERS_BAD)/stq_top_none.gds & compare cut $(LAYERS_BAD)/stq_top_cut.gds & wait; \
	status=0; \
	for case in same altered missing cut; do echo "$$case: $$(tail -n 1 $(LAYERS_BAD)/$$case.txt)"; done; \
	grep -q -x '0' $(LAYERS_BAD)/same.status && \
	  grep -q ", 0 changed: 0 metal masks, 0 via masks, 0 other layers$$" $(LAYERS_BAD)/same.txt \
	  || { echo "the GDS against itself is not reported unchanged"; status=1; }; \
	grep -q -x '0' $(LAYERS_BAD)/altered.status && \
	  grep -q ', 2 changed: 1 metal mask (M4), 1 via mask (V3), 0 other layers$$' $(LAYERS_BAD)/altered.txt && \
	  grep -q -x -P '40/0\tM4\tmetal\t0.040000\t1\t0' $(LAYERS_BAD)/altered.tsv && \
	  grep -q -x -P '35/0\tV3\tvia\t0.160000\t4\t0' $(LAYERS_BAD)/altered.tsv \
	  || { echo "the altered copy is not reported as M4 once and V3 in four banks alone"; status=1; }; \
	for case in missing cut; do \
	  if grep -q -x '0' $(LAYERS_BAD)/$$case.status || ! grep -q '^FAIL' $(LAYERS_BAD)/$$case.txt; then \
	    echo "the $$case file did not fail"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# ECO list
# ----------------------------------------------------------------------------

# make eco-list joins the ECO's tables of spares and nets with the changed
# layers and the reason given for each in the ECO's folder.
ECO_FOLDER := eco/queue_empty

.PHONY: eco-list eco-list-bad

eco-list:
	python3 scripts/eco_list.py --spares $(LAYERS_REPORTS)/eco_spares.tsv \
	  --nets $(LAYERS_REPORTS)/eco_nets.tsv --layers $(LAYERS_REPORTS)/layers_changed.tsv \
	  --reasons $(ECO_FOLDER)/layer_reasons.tsv --out $(LAYERS_REPORTS)/eco_list

ECO_LIST_INPUTS := $(addprefix $(LAYERS_REPORTS)/,eco_spares.tsv eco_nets.tsv layers_changed.tsv) \
                   $(ECO_FOLDER)/layer_reasons.tsv scripts/eco_list.py

$(LAYERS_REPORTS)/eco_list.txt $(LAYERS_REPORTS)/eco_list.tsv &: $(ECO_LIST_INPUTS)
	$(MAKE) --no-print-directory eco-list

# The list from the tables of tests/cases/eco_list, which must pass, then
# with a changed layer left without a reason, with a spare on a changed net
# that the spare table does not name, and with no reasons at all.
ECO_LIST_CASES := tests/cases/eco_list
ECO_LIST_BAD   := $(FIGURES_BUILD)/eco_list_bad

eco-list-bad:
	@rm -rf $(ECO_LIST_BAD) && mkdir -p $(ECO_LIST_BAD)
	@status=0; \
	eco_list() { python3 scripts/eco_list.py --spares $(ECO_LIST_CASES)/eco_spares.tsv \
	               --nets $(ECO_LIST_CASES)/$$2 --layers $(ECO_LIST_CASES)/layers_changed.tsv \
	               --reasons $(ECO_LIST_CASES)/$$3 --out $(ECO_LIST_BAD)/$$1 > $(ECO_LIST_BAD)/$$1.log 2>&1; }; \
	if eco_list good eco_nets.tsv layer_reasons.tsv; then \
	  echo "good tables passed: $$(tail -n 1 $(ECO_LIST_BAD)/good.log)"; \
	else echo "good tables failed: $$(grep '^FAIL' $(ECO_LIST_BAD)/good.log | head -1)"; status=1; fi; \
	for case in "no_reason eco_nets.tsv layer_reasons_short.tsv" \
	            "unlisted eco_nets_unlisted.tsv layer_reasons.tsv" \
	            "no_reasons eco_nets.tsv layer_reasons_none.tsv"; do \
	  set -- $$case; \
	  if eco_list $$1 $$2 $$3 || ! grep -q '^FAIL' $(ECO_LIST_BAD)/$$1.log; then \
	    echo "$$1 passed"; status=1; \
	  else echo "$$1 failed as it must: $$(grep '^FAIL' $(ECO_LIST_BAD)/$$1.log | head -1)"; fi; \
	done; exit $$status
