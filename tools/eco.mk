# ============================================================================
# eco.mk
# Metal-only ECO of a level on its routed database
# ============================================================================
#
# Included by tools/flow.mk for a level that names its start database:
#   ECO_START_<level>   final database of the frozen level (laypnr .odb)
#   ECO_BASE_<level>    the frozen level, whose synthesized netlist and
#                       reports the ECO starts from
#   ECO_SCRIPT_<level>  the ECO's layout script
# The level's own RTL (RTL_<level>) is the patched copy, which synthesis
# turns into the netlist that sign-off proves the ECO against.

ECO_START   := $(ECO_START_$(LEVEL))
ECO_BASE    := $(ECO_BASE_$(LEVEL))
ECO_SCRIPT  := $(ECO_SCRIPT_$(LEVEL))
ECO_REPORTS := $(BUILD)/reports

# ----------------------------------------------------------------------------
# Registers whose next state the patch changes
# ----------------------------------------------------------------------------

# eqcheck pairs the registers of the two syntheses by name and compares
# every next-state function. The ECO must differ somewhere, and the list
# counts only when every point was decided.
ECO_CHANGED := $(ECO_REPORTS)/registers_changed.txt
ECO_COMPARE := $(BUILD)/registers_compared

$(ECO_CHANGED): $(NETLIST) build/$(ECO_BASE)/synth/$(SOURCE_LEVEL).v
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in $(ECO_REPORTS)
	cp build/$(ECO_BASE)/synth/$(SOURCE_LEVEL).v $(ECO_COMPARE)/in/base.v
	cp $(NETLIST) $(ECO_COMPARE)/in/eco.v
	. $(LAYOUT_ENV) && cd $$(realpath $(ECO_COMPARE)) && \
	  $(EQCHECK) in/base.v in/eco.v --top $(SOURCE_LEVEL) \
	    $$(for lib in $$SLOW_LIB_FILES; do echo --lib $$lib; done) \
	    --paired --clock clk --clock apb_pclk --clock tap_tck \
	    --report report.json --log eqcheck.log --threads $(THREADS) --wall $(EQCHECK_WALL_S) \
	    > eqcheck.out 2>&1; \
	  echo "eqcheck exit $$?" >> eqcheck.out
	tail -8 $(ECO_COMPARE)/eqcheck.out
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  comparison = report["comparison"]; \
	  diagnosis = report.get("diagnosis") or {}; \
	  ok = (report["verdict"] == "NOT-EQUIVALENT" and not comparison["differences_truncated"] \
	        and diagnosis.get("undecided", 1) == 0 \
	        and comparison["compare_points_compared"] == comparison["compare_points_comparable"]); \
	  ok or sys.exit("registers_changed: the comparison did not decide every point, verdict " + report["verdict"]); \
	  names = sorted({entry["golden"].rsplit(":", 1)[0] for entry in comparison["differences"]}); \
	  open(sys.argv[2], "w").write("".join(name + "\n" for name in names)); \
	  print("registers_changed:", len(names), "of", comparison["compare_points_compared"], "points:", " ".join(names))' \
	  $(ECO_COMPARE)/report.json $@

# ----------------------------------------------------------------------------
# ECO, final report and GDS
# ----------------------------------------------------------------------------

# The layout script runs on a copy of the frozen level's final database in
# laypnr and writes 6_1_fill.odb; the flow's final report and GDS merge then
# run on it alone, as on any level. The reports that the own checks read
# from the frozen level (spare map, scan chains) come along, since the ECO
# changes neither.
$(FINAL_DEF): $(ECO_START) $(ECO_CHANGED) $(FINAL_ENV) $(call stamps,$(ECO_SCRIPT) $(FINAL_HOOKS) $(ROUTE_HOOKS))
	rm -rf $(RESULTS) $(BUILD)/logs
	mkdir -p $(RESULTS) $(BUILD)/logs $(ECO_REPORTS)
	cp $(addprefix build/$(ECO_BASE)/reports/,spare_cells_inserted.tsv scan_chains.tsv scan_chain_ends.tsv) $(ECO_REPORTS)/
	. $(LAYOUT_ENV) && . $(CTS_ENV) && . $(ROUTE_ENV) && \
	ECO_ODB=$(ECO_START) ECO_SDC=$(dir $(ECO_START))6_final.sdc ECO_OUT=$(RESULTS)/6_1_fill.odb \
	ECO_REGISTERS=$(ECO_CHANGED) ECO_REPORTS=$(ECO_REPORTS) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit $(ECO_SCRIPT) \
	  > $(BUILD)/logs/6_0_eco.log 2>&1 || { tail -30 $(BUILD)/logs/6_0_eco.log; exit 1; }
	grep -h '^eco:\|DRT-0199' $(BUILD)/logs/6_0_eco.log
	cp $(dir $(ECO_START))6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(dir $(ECO_START))6_final.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	$(call clocked_views,6_final,final,spef)
	. $(LAYOUT_ENV) && QT_QPA_PLATFORM=offscreen \
	  VIEW_DEF=$(RESULTS)/6_final.def VIEW_IMAGE=$(BUILD)/final.png \
	  $(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1
