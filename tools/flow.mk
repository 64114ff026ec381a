# ============================================================================
# flow.mk
# Synthesis, layout and equivalence rules of every level
# ============================================================================
#
# Make variables (set by the root Makefile or on the command line):
#   LEVEL              level to build, named as its folders (stq_bank)
#   RTL_<level>        RTL files of a level, package first, no macro models
#   BLOCKS_<level>     hardened levels that this level places as macros
#   THREADS            threads of each tool run (4)
#   EQCHECK_NETLIST    netlist that eqcheck proves (the synthesized one)
#   EQCHECK_NAME       folder of the proof under build/<level>/ (eqcheck)
#   EQCHECK_CONSTANTS  inputs held during the proof, as {port: 0}
#   EQCHECK_WALL_S     time budget of the proof in seconds (1800)
#   ABSTRACT_FROM      stage whose database gives the views: final or place
#   HANDOFF_MODES      modes whose constraints are handed off
#   HANDOFF_USED       a metal-only change's list of the spares that it used
#
# Each level reads flow/<level>/config.mk and constraints/<level>/flow.sdc,
# and writes to build/<level>/.

.DELETE_ON_ERROR:

LEVEL             ?= stq_bank
THREADS           ?= 4
EQCHECK_WALL_S    ?= 1800
EQCHECK_CONSTANTS ?= $(PROOF_CONSTANTS)

BUILD       := build/$(LEVEL)
FLOW_CONFIG := $(CURDIR)/flow/$(LEVEL)/config.mk
FLOW_SDC    := constraints/$(LEVEL)/flow.sdc
LEVEL_RTL   := $(RTL_$(LEVEL))
LEVEL_SDC   := $(filter-out %/abstract.sdc,$(wildcard constraints/$(LEVEL)/*.sdc))

GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= openroad
EQCHECK  ?= eqcheck

# ----------------------------------------------------------------------------
# OpenROAD-flow-scripts with laypnr
# ----------------------------------------------------------------------------

# The synthesized netlist and SDC are put in as 1_2_yosys.*, and -o keeps the
# flow from running its own synthesis over them.
RESULTS := $(CURDIR)/$(BUILD)/results
ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(FLOW_CONFIG) \
             WORK_HOME=$(CURDIR)/$(BUILD) \
             RESULTS_DIR=$(RESULTS) \
             LOG_DIR=$(CURDIR)/$(BUILD)/logs \
             REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
             OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
             OPENROAD_EXE=$(LAYPNR) \
             NUM_CORES=$(THREADS) \
             -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Settings that the tools outside the flow share with it, for the shell
# (layout.env) and for make (layout.mk). synth.env holds the part that
# synthesis reads, and cts.env, route.env and final.env the settings of the
# stages after placement. layout.env also holds every other setting of the
# level's config.mk. Each file keeps its date while its contents stay, so that
# a changed setting restarts only the stages that read it.
LAYOUT_ENV     := $(BUILD)/layout.env
LAYOUT_MK      := $(BUILD)/layout.mk
SYNTH_ENV      := $(BUILD)/synth.env
CTS_ENV        := $(BUILD)/cts.env
ROUTE_ENV      := $(BUILD)/route.env
FINAL_ENV      := $(BUILD)/final.env
SYNTH_VARS      = SLOW_LIB_FILES DONT_USE_CELLS TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL
FLOORPLAN_VARS  = MACRO_PLACEMENT_TCL IO_CONSTRAINTS PDN_TCL TAPCELL_TCL FOOTPRINT_TCL \
                  PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL PRE_MACRO_PLACE_TCL \
                  POST_MACRO_PLACE_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL \
                  PRE_PDN_TCL POST_PDN_TCL
PLACE_VARS      = PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
                  PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL \
                  POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL \
                  PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL \
                  PRE_REPAIR_TIMING_POST_PLACE_TCL POST_REPAIR_TIMING_POST_PLACE_TCL
CTS_HOOK_VARS   = PRE_CTS_TCL POST_CTS_TCL
CTS_VARS        = $(CTS_HOOK_VARS) CTS_ARGS TREE_SDC_FILE SKIP_CTS_REPAIR_TIMING \
                  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
ROUTE_HOOK_VARS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
                  POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
ROUTE_VARS      = $(ROUTE_HOOK_VARS) GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR \
                  DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION FILL_CELLS \
                  ROUTING_LAYER_ADJUSTMENT
FINAL_HOOK_VARS = ECO_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
FINAL_VARS      = $(FINAL_HOOK_VARS) GDS_ALLOW_EMPTY
LATE_VARS       = $(CTS_VARS) $(ROUTE_VARS) $(FINAL_VARS)
CONFIG_VARS    := $(filter-out $(LATE_VARS),$(shell sed -n \
                    's/^ *\(override \+\)\?export \+\([A-Z0-9_]\+\).*/\2/p' $(FLOW_CONFIG)))
LAYOUT_SETTINGS = $(SYNTH_VARS) FAST_LIB_FILES PLATFORM_DIR RCX_RULES $(FLOORPLAN_VARS) \
                  $(PLACE_VARS) $(CONFIG_VARS)
STAGE_ENVS     := $(LAYOUT_ENV) $(SYNTH_ENV) $(CTS_ENV) $(ROUTE_ENV) $(FINAL_ENV)

define stage_env
	grep -E '^export ($(subst $() ,|,$(strip $(2))))=' $(BUILD)/settings.all > $(1).new || true
endef

$(STAGE_ENVS) &: $(FLOW_CONFIG) tools/flow.mk
	mkdir -p $(BUILD)
	$(ORFS) $(addprefix print-,$(sort $(LAYOUT_SETTINGS) $(LATE_VARS))) \
	  | sed -n 's/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p' > $(BUILD)/settings.all
	$(call stage_env,$(LAYOUT_ENV),$(LAYOUT_SETTINGS))
	$(call stage_env,$(SYNTH_ENV),$(SYNTH_VARS))
	$(call stage_env,$(CTS_ENV),$(CTS_VARS))
	$(call stage_env,$(ROUTE_ENV),$(ROUTE_VARS))
	$(call stage_env,$(FINAL_ENV),$(FINAL_VARS))
	for file in $(STAGE_ENVS); do \
	  if cmp -s $$file.new $$file; then rm $$file.new; else mv $$file.new $$file; fi; \
	done

$(LAYOUT_MK): $(LAYOUT_ENV) $(CTS_ENV) $(ROUTE_ENV) $(FINAL_ENV)
	cat $^ | sed 's/^export \([A-Z_0-9]*\)="\(.*\)"$$/LAYOUT_\1 := \2/' > $@

-include $(LAYOUT_MK)

# A changed hook restarts the flow at the stage that runs it, and so does a
# changed script that a hook sources from its own folder, two levels deep.
sourced_by = $(sort $(addprefix flow/scripts/,$(shell sed -n \
  's/^[[:space:]]*source .*info script.*[[:space:]]\([A-Za-z0-9_]*\.tcl\)\][[:space:]]*$$/\1/p' \
  $(foreach file,$(1),$(if $(findstring /flow/scripts/,/$(file)),$(file))) /dev/null)))
with_sourced = $(sort $(1) $(call sourced_by,$(1)) $(call sourced_by,$(call sourced_by,$(1))) \
  $(call rules_of,$(1) $(call sourced_by,$(1)) $(call sourced_by,$(call sourced_by,$(1)))))

# laypnr's own net rules stand in tools/layout_rules.tcl as procedures, which
# a hook sources by $::env(LAYOUT_RULES_TCL) and which count as its input.
export LAYOUT_RULES_TCL := $(CURDIR)/tools/layout_rules.tcl
rules_of = $(if $(shell grep -ls 'LAYOUT_RULES_TCL' $(filter %.tcl,$(1)) /dev/null),tools/layout_rules.tcl)
FLOORPLAN_HOOKS := $(call with_sourced,$(foreach name,$(FLOORPLAN_VARS),$(LAYOUT_$(name))))
PLACE_HOOKS     := $(call with_sourced,$(foreach name,$(PLACE_VARS),$(LAYOUT_$(name))) \
                   flow/scripts/stage_views.tcl flow/scripts/picture.tcl)
CTS_HOOKS       := $(call with_sourced,$(foreach name,$(CTS_HOOK_VARS),$(LAYOUT_$(name))) \
                   flow/scripts/clocked_views.tcl)
ROUTE_HOOKS     := $(call with_sourced,$(foreach name,$(ROUTE_HOOK_VARS),$(LAYOUT_$(name))))
FINAL_HOOKS     := $(call with_sourced,$(foreach name,$(FINAL_HOOK_VARS),$(LAYOUT_$(name))) \
                   flow/scripts/clocked_views.tcl flow/scripts/picture.tcl)

# Sources of the repository count by their content: each has a stamp under
# build/<level>/stamps that takes a new date only when the file's checksum
# changes, so that a new checkout of the same files leaves a build current.
STAMPS := $(BUILD)/stamps
stamps  = $(foreach file,$(patsubst $(CURDIR)/%,%,$(1)),$(if $(filter /%,$(file)),$(file),$(STAMPS)/$(file).sha256))

$(STAMPS)/%.sha256: %
	mkdir -p $(dir $@)
	sha256sum $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# Blocks are abstracted first, each in a make call of its own, which is
# always entered and rebuilds only what changed.
BLOCK_VIEWS := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/abstract/$(block).lef)

define block_view
build/$(1)/abstract/$(1).lef: block-views-always
	$$(MAKE) --no-print-directory LEVEL=$(1) abstract
endef
$(foreach block,$(BLOCKS_$(LEVEL)),$(eval $(call block_view,$(block))))

.PHONY: block-views-always

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(LEVEL).v

# The file list is kept in a file, so that an added or removed source also
# starts synthesis again.
RTL_LIST := $(BUILD)/rtl.list
ifneq ($(file <$(RTL_LIST)),$(LEVEL_RTL))
$(shell mkdir -p $(BUILD))
$(file >$(RTL_LIST),$(LEVEL_RTL))
endif

$(NETLIST): $(call stamps,$(LEVEL_RTL) $(LEVEL_SDC) tools/synth.tcl) $(RTL_LIST) $(SYNTH_ENV) $(BLOCK_VIEWS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	. $(LAYOUT_ENV) && \
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(LEVEL_RTL)" SYNTH_BLACKBOXES="$(BLOCKS_$(LEVEL))" \
	SYNTH_SDC=$(FLOW_SDC) \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|BASE-009" $(SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

FLOORPLAN_DEF := $(BUILD)/floorplan.def
PLACE_DEF     := $(BUILD)/place.def


$(FLOORPLAN_DEF): $(NETLIST) $(call stamps,$(LEVEL_SDC) $(FLOORPLAN_HOOKS)) $(BLOCK_VIEWS) $(LAYOUT_ENV)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(call stage_views,2_floorplan,floorplan,none)

# ----------------------------------------------------------------------------
# Placement and timing repair
# ----------------------------------------------------------------------------

$(PLACE_DEF): $(FLOORPLAN_DEF) $(call stamps,$(PLACE_HOOKS))
	rm -f $(RESULTS)/3_*
	$(ORFS) place place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place_final.odb
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call stage_views,3_place_final,place,placement)
	. $(LAYOUT_ENV) && QT_QPA_PLATFORM=offscreen \
	  VIEW_DEF=$(PLACE_DEF) VIEW_IMAGE=$(BUILD)/place.png \
	  $(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# The clock tree step of the flow reads 3_place.odb, which is overwritten
# above with the database after timing repair.

# DEF, netlist and slow-corner timing of a saved stage, for the tools that
# cannot read laypnr's database.
define stage_views
	. $(LAYOUT_ENV) && \
	STAGE_ODB=$(RESULTS)/$(1).odb STAGE_SDC=$(FLOW_SDC) STAGE_OUT=$(BUILD)/$(2) STAGE_WIRES=$(3) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/scripts/stage_views.tcl \
	  > $(BUILD)/logs/$(2)_views.log 2>&1 || { tail -30 $(BUILD)/logs/$(2)_views.log; exit 1; }
	cat $(BUILD)/$(2).timing.txt
endef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree and repair at both corners
# ----------------------------------------------------------------------------

CTS_DEF := $(BUILD)/cts.def

$(CTS_DEF): $(PLACE_DEF) $(CTS_ENV) $(call stamps,$(CTS_HOOKS))
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts
	$(call clocked_views,4_cts,cts,placement)

# DEF, netlist and two-corner timing of a stage after the clock tree.
define clocked_views
	. $(LAYOUT_ENV) && \
	STAGE_ODB=$(RESULTS)/$(1).odb STAGE_SDC=$(FLOW_SDC) STAGE_OUT=$(BUILD)/$(2) \
	STAGE_WIRES=$(3) STAGE_SPEF=$(RESULTS)/$(1).spef \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/scripts/clocked_views.tcl \
	  > $(BUILD)/logs/$(2)_views.log 2>&1 || { tail -30 $(BUILD)/logs/$(2)_views.log; exit 1; }
	cat $(BUILD)/$(2).timing.txt
endef

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

ROUTE_ODB := $(RESULTS)/5_route.odb

# Overflow and timing of the global route, and the router's last count of
# violations, from the flow's log and metrics.
$(ROUTE_ODB): $(CTS_DEF) $(ROUTE_ENV) $(call stamps,$(ROUTE_HOOKS))
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) route
	grep GRT-9038 $(BUILD)/logs/5_1_grt.log | tail -1
	python3 -c 'import json, sys; \
	  [print(key.split("__", 1)[1], value) for name in sys.argv[1:] \
	   for key, value in json.load(open(name)).items() \
	   if key.endswith(("timing__setup__ws", "timing__setup__tns", "timing__hold__ws", \
	     "route__drc_errors", "instance__area__stdcell", "count__hold_buffer"))]' \
	  $(BUILD)/logs/5_1_grt.json $(BUILD)/logs/5_2_route.json

# ----------------------------------------------------------------------------
# ECO, final database, DEF and GDS
# ----------------------------------------------------------------------------

# A level that needs an ECO on its routed database names the script in
# ECO_TCL. Its result stands in for the routed database from there on.
FINAL_DEF  := $(BUILD)/final.def
FINAL_V    := $(RESULTS)/6_final.v
FINAL_GDS  := $(RESULTS)/6_final.gds
FINAL_SPEF := $(RESULTS)/6_final.spef

$(FINAL_DEF): $(ROUTE_ODB) $(FINAL_ENV) $(call stamps,$(FINAL_HOOKS))
	rm -f $(RESULTS)/5_4_* $(RESULTS)/6_*
	if [ -n "$(LAYOUT_ECO_TCL)" ]; then \
	  . $(LAYOUT_ENV) && . $(CTS_ENV) && . $(ROUTE_ENV) && \
	  ECO_ODB=$(ROUTE_ODB) ECO_SDC=$(FLOW_SDC) ECO_OUT=$(RESULTS)/5_4_eco.odb \
	  ECO_REPORTS=$(BUILD)/reports \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit $(LAYOUT_ECO_TCL) \
	    > $(BUILD)/logs/5_4_eco.log 2>&1 || { tail -30 $(BUILD)/logs/5_4_eco.log; exit 1; }; \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb; \
	else \
	  cp $(ROUTE_ODB) $(RESULTS)/6_1_fill.odb; \
	fi
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) finish
	$(call clocked_views,6_final,final,spef)
	. $(LAYOUT_ENV) && QT_QPA_PLATFORM=offscreen \
	  VIEW_DEF=$(RESULTS)/6_final.def VIEW_IMAGE=$(BUILD)/final.png \
	  $(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1

$(FINAL_V) $(FINAL_GDS) $(FINAL_SPEF): $(FINAL_DEF)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# One laypnr session for each corner: with both loaded, the fast view would
# take the slow clock-to-output. The views come from the final database,
# timed on its tree and extracted wires. ABSTRACT_FROM=place gives early
# views from the placed database instead.
ABSTRACT_FROM  ?= final

# The typical corner's libraries, each block's typical view among them.
TYPICAL_LIBS = export TYPICAL_LIB_FILES="$$(echo $$SLOW_LIB_FILES \
                 | sed 's/_SS_/_TT_/g; s/_slow\.lib/_typical.lib/g')"
ABSTRACT_DIR   := $(BUILD)/abstract
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/$(LEVEL).lef $(ABSTRACT_DIR)/$(LEVEL)_slow.lib \
                  $(ABSTRACT_DIR)/$(LEVEL)_typical.lib $(ABSTRACT_DIR)/$(LEVEL)_fast.lib

ifeq ($(ABSTRACT_FROM),place)
ABSTRACT_INPUT := $(PLACE_DEF)
ABSTRACT_ENV   := ABSTRACT_ODB=$(RESULTS)/3_place_final.odb
else
ABSTRACT_INPUT := $(FINAL_DEF)
ABSTRACT_ENV   := ABSTRACT_ODB=$(RESULTS)/6_final.odb ABSTRACT_SPEF=$(FINAL_SPEF)
endif

$(ABSTRACT_DIR)/$(LEVEL).lef: $(ABSTRACT_INPUT) $(call stamps,constraints/$(LEVEL)/abstract.sdc flow/scripts/abstract.tcl)
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	. $(LAYOUT_ENV) && $(TYPICAL_LIBS) && \
	for corner in slow typical fast; do \
	  $(ABSTRACT_ENV) ABSTRACT_SDC=constraints/$(LEVEL)/abstract.sdc \
	  ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(ABSTRACT_DIR) ABSTRACT_NAME=$(LEVEL) \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit flow/scripts/abstract.tcl \
	    > $(ABSTRACT_DIR)/$$corner.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$$corner.log; exit 1; }; \
	done

$(ABSTRACT_DIR)/$(LEVEL)_slow.lib $(ABSTRACT_DIR)/$(LEVEL)_typical.lib $(ABSTRACT_DIR)/$(LEVEL)_fast.lib: $(ABSTRACT_DIR)/$(LEVEL).lef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view of a level for chip integration, in build/handoff/<level>/: the
# merged GDS, DEF and extracted wires of the final database, its netlist
# with and without the physical-only cells, the abstract and its timing
# views, the scan chain order, the spare cell map, and each mode's
# constraints written out flat in a laypnr session on the final database. The kit has one set of
# extraction rules, so one SPEF serves every corner.
HANDOFF_MODES   ?= func shift capture mbist
HANDOFF_CORNERS := slow typical fast
HANDOFF_DIR     := build/handoff/$(LEVEL)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc)
HANDOFF_TIMING  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_DIR)/timing/$(mode)_$(corner).txt))
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_DIR)/,$(LEVEL).gds $(LEVEL).def $(LEVEL).spef \
                     $(LEVEL).v $(LEVEL)_physical.v $(notdir $(ABSTRACT_VIEWS)) scan_chains.tsv \
                     spare_cells.tsv) \
                   $(HANDOFF_SDCS) $(HANDOFF_TIMING)
LEVEL_CONSTRAINTS := $(wildcard constraints/$(LEVEL)/*)

.PHONY: handoff-level
handoff-level: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/$(LEVEL).gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).def: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/6_final.def $@

$(HANDOFF_DIR)/$(LEVEL).spef: $(FINAL_SPEF)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.tsv: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/reports/scan_chains.tsv $@

# spare_cells.txt beside the map counts the spares by cell. HANDOFF_USED
# names a metal-only change's list of the spares it used, whose function the
# map then gives in a column of its own.
HANDOFF_USED ?=

$(HANDOFF_DIR)/spare_cells.tsv: $(FINAL_DEF) flow/scripts/handoff_spares.tcl $(HANDOFF_USED)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_OUT=$@ HANDOFF_USED=$(HANDOFF_USED) \
	  $(LAYPNR) -no_init -exit flow/scripts/handoff_spares.tcl \
	  > $(BUILD)/logs/handoff_spares.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_spares.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/spare_cells.txt

$(addprefix $(HANDOFF_DIR)/,$(notdir $(ABSTRACT_VIEWS))): $(HANDOFF_DIR)/%: $(ABSTRACT_DIR)/%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL)_physical.v &: $(FINAL_DEF) flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_DIR)
	. $(LAYOUT_ENV) && \
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_NAME=$(LEVEL) HANDOFF_OUT=$(HANDOFF_DIR) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/scripts/handoff_netlist.tcl \
	  > $(BUILD)/logs/handoff_netlist.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_netlist.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/$(LEVEL)_netlist.txt

# One session a mode, with both corners and the extracted wires, so that the
# reference register of the port budgets is chosen as in sign-off.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/constraints/%.sdc: $(FINAL_DEF) $(LEVEL_CONSTRAINTS) flow/scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/constraints
	. $(LAYOUT_ENV) && \
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_MODE=$* \
	HANDOFF_SDC=constraints/$(LEVEL)/$*.sdc HANDOFF_OUT=$(HANDOFF_DIR)/constraints \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/scripts/handoff_sdc.tcl \
	  > $(BUILD)/logs/handoff_$*.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_$*.log; exit 1; }
	cat $(HANDOFF_DIR)/constraints/$*.summary.txt

# Clock latency and port slack by interface, in one session for each mode
# and corner on the final database, with the source constraints of the mode.
$(HANDOFF_TIMING): $(HANDOFF_DIR)/timing/%.txt: $(FINAL_DEF) $(LEVEL_CONSTRAINTS) flow/scripts/handoff_timing.tcl
	mkdir -p $(HANDOFF_DIR)/timing
	. $(LAYOUT_ENV) && $(TYPICAL_LIBS) && \
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_BLOCKS="$(BLOCKS_$(LEVEL))" \
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_SDC=constraints/$(LEVEL)/$(firstword $(subst _, ,$*)).sdc HANDOFF_OUT=$@.part \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/scripts/handoff_timing.tcl \
	  > $(BUILD)/logs/handoff_timing_$*.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_timing_$*.log; exit 1; }
	mv $@.part $@

# Each file with its size and checksum, and the commit that built it.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS)
	{ echo "level  $(LEVEL)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ', work tree changed')"; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort \
	    | while read -r file; do \
	        echo "$$(sha256sum "$$file" | cut -d' ' -f1) $$(stat -c %s "$$file") $$file"; \
	      done; \
	} > $@.new
	mv $@.new $@
	cat $@

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links (build/ is one) and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
# PROOF_NETLIST, PROOF_CONSTANTS and the target proof are the names that the
# files outside tools/ use.
PROOF_NETLIST   ?= $(NETLIST)
PROOF_CONSTANTS ?=
EQCHECK_NETLIST ?= $(PROOF_NETLIST)
EQCHECK_NAME    ?= eqcheck
EQCHECK_DIR     := $(BUILD)/$(EQCHECK_NAME)
EQCHECK_PASS    := $(EQCHECK_DIR)/eqcheck.pass

$(EQCHECK_PASS): $(EQCHECK_NETLIST) $(call stamps,$(LEVEL_RTL)) $(SYNTH_ENV)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	. $(LAYOUT_ENV) && $(GATESYN) ref --top $(LEVEL) --remove-port scan_out \
	  $$(for lib in $$SLOW_LIB_FILES; do echo --lib $$lib; done) \
	  $(foreach block,$(BLOCKS_$(LEVEL)),--blackbox $(block)) \
	  -o $(EQCHECK_DIR)/in/reference.v --findings $(EQCHECK_DIR)/in/findings.txt \
	  $(LEVEL_RTL) > $(EQCHECK_DIR)/reference.log 2>&1
	sed -e '/,$$/{N;s/,\n *scan_out *);/, scan_out);/;P;D}' $(EQCHECK_NETLIST) \
	  | sed -f tools/remove_scan_out.sed > $(EQCHECK_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	. $(LAYOUT_ENV) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$$(echo $$SLOW_LIB_FILES | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(EQCHECK_CONSTANTS),echo "constants: $(EQCHECK_CONSTANTS)";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: eqcheck.json"; \
	} > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; \
	  test $$status -eq 0 && touch eqcheck.pass

# The stitched and routed netlist is proved with scan_en held at 0, under
# which every scan flop takes its functional input.
LAYOUT_SHELL := $(LAYPNR)

.PHONY: proof proof-final eqcheck-final
proof: $(EQCHECK_PASS)
proof-final: eqcheck-final

.PHONY: eqcheck-final
eqcheck-final: $(FINAL_V)
	$(MAKE) --no-print-directory EQCHECK_NAME=eqcheck_final EQCHECK_NETLIST=$(FINAL_V) \
	  EQCHECK_CONSTANTS='{scan_en: 0}' $(BUILD)/eqcheck_final/eqcheck.pass

# ----------------------------------------------------------------------------
# Router's own rule check of the top's final layout
# ----------------------------------------------------------------------------

# laypnr checks its own 6_final.odb, which holds the routing obstructions,
# and the final DEF read back through the LEFs, both as one window. The
# reports stand beside those of drc_markers.tcl in openroad (scripts/figures.mk).
.PHONY: drc-markers-router
drc-markers-router:
	@mkdir -p $(MARKER_DIR)
	MARKER_ODB=$(FIGURES_BUILD)/stq_top/results/6_final.odb MARKER_FILE=$(MARKER_DIR)/router_db.rpt \
	  THREADS=$(THREADS) $(LAYOUT_SHELL) -exit scripts/drc_markers_db.tcl > $(MARKER_DIR)/router_db.log 2>&1
	. $(FIGURES_BUILD)/stq_top/layout.env && \
	  MARKER_DEF=$(MARKER_DEF) MARKER_FILE=$(MARKER_DIR)/router_def.rpt THREADS=$(THREADS) \
	  $(LAYOUT_SHELL) -exit scripts/drc_markers.tcl > $(MARKER_DIR)/router_def.log 2>&1
	grep -h 'check_drc:' $(MARKER_DIR)/router_db.log $(MARKER_DIR)/router_def.log

# laypnr's report of the set_net_routing nets in the top's final database,
# and from it two lists for ring_layers.py: every net that holds a rule, and
# those that miss it. A report without its header line fails.
.PHONY: net-routing-lists
net-routing-lists:
	NET_ROUTING_ODB=$(FIGURES_BUILD)/stq_top/results/6_final.odb \
	  NET_ROUTING_REPORT=$(FIGURES_BUILD)/stq_top/net_routing.txt \
	  $(LAYOUT_SHELL) -exit tools/net_routing.tcl > $(FIGURES_BUILD)/stq_top/net_routing.log 2>&1
	head -n 1 $(FIGURES_BUILD)/stq_top/net_routing.txt | grep -q '^net layers off_layers'
	awk 'NR > 1 && NF == 8 { gsub(/\\/, "", $$1); print $$1 }' \
	  $(FIGURES_BUILD)/stq_top/net_routing.txt > $(FIGURES_BUILD)/stq_top/net_routing_held.txt
	awk 'NR > 1 && NF == 8 && $$8 != "met" { gsub(/\\/, "", $$1); print $$1 }' \
	  $(FIGURES_BUILD)/stq_top/net_routing.txt > $(FIGURES_BUILD)/stq_top/net_routing_missed.txt
	wc -l $(FIGURES_BUILD)/stq_top/net_routing_held.txt $(FIGURES_BUILD)/stq_top/net_routing_missed.txt

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

.PHONY: clean-level
clean-level:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects \
	       $(ABSTRACT_DIR) $(HANDOFF_DIR) $(BUILD)/eqcheck* $(STAGE_ENVS) $(LAYOUT_MK) \
	       $(BUILD)/settings.all $(RTL_LIST) $(BUILD)/floorplan* $(BUILD)/place* \
	       $(BUILD)/cts* $(BUILD)/final* $(STAMPS)
