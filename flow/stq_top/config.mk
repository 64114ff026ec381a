# ============================================================================
# config.mk
# Flow settings of the top level stq_top
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME                       = stq_top
export DESIGN_NICKNAME                   = stq_top
export PLATFORM                          = asap7

export VERILOG_FILES                     = $(CURDIR)/build/stq_top/synth/stq_top.v
export SDC_FILE                          = $(CURDIR)/constraints/stq_top/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT                      = LVT RVT
export CORNER                            = WC
export CORNERS                           = slow fast

# Views of the routed bank, each corner written in a session of its own.
# The folder holds the LEF and the slow, fast and typical Liberty.
BANK_VIEWS                              ?= $(CURDIR)/build/stq_bank/abstract

export ADDITIONAL_LEFS                   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                           $(BANK_VIEWS)/stq_bank.lef
export SLOW_LIB_FILES                    = $(WC_NLDM_LIB_FILES) \
                                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                           $(BANK_VIEWS)/stq_bank_slow.lib
export FAST_LIB_FILES                    = $(BC_NLDM_LIB_FILES) \
                                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                           $(BANK_VIEWS)/stq_bank_fast.lib
export ADDITIONAL_GDS                    = $(CURDIR)/build/stq_bank/results/6_final.gds
export GDS_ALLOW_EMPTY                   = fakeregfile.*

# The platform sets this list after the design does, hence override. Only
# LVT flops are left: those with a scan twin, and the TAP's flops with an
# asynchronous reset, which stay off the chains.
override export DONT_USE_CELLS           = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                           DFFHQx4* DFFLQx4* \
                                           DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height holds the bank row (129.6 um) and both bands: the north band of
# 21.6 um, one M6 track for each of the 336 store bus bits that reach all
# four banks, over the intake at 28%; the south band of 40 um for the
# line-buffer SRAMs with their halos, where the rest of the logic stands at
# about 40%. The width is 1.5 times that, and the bank row (245.8 um) stands
# in its middle.
export DIE_AREA                          = 0 0 289.98 193.32
export CORE_AREA                         = 1.08 1.08 288.9 192.24

export PRE_FLOORPLAN_TCL                 = $(CURDIR)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL                = $(CURDIR)/flow/scripts/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL               = $(CURDIR)/flow/scripts/top_floorplan.tcl
export MACRO_PLACE_HALO                  = 1.08 1.08
export MACRO_ROWS_HALO_X                 = 1.08
export MACRO_ROWS_HALO_Y                 = 1.08
export PDN_TCL                           = $(CURDIR)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL                      = $(CURDIR)/flow/scripts/top_pdn_post.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL              = $(CURDIR)/flow/scripts/top_pins.tcl
export IO_PLACER_H                       = M4
export IO_PLACER_V                       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Before global placement each ring flop is fixed in the row of its bit,
# with an output driver beside it and an input buffer at its input pin. Once
# global placement stands, the output port buffers go back to their pins and
# the chains are stitched.
export PRE_GLOBAL_PLACE_TCL              = $(CURDIR)/flow/scripts/top_place.tcl
export POST_GLOBAL_PLACE_TCL             = $(CURDIR)/flow/scripts/top_place_post.tcl
export PLACE_DENSITY                     = 0.60
export GPL_TIMING_DRIVEN                 = 1

# Timing-driven global placement buffers and sizes the netlist at each of its
# timing passes, and below an overflow of about 0.3 it keeps those changes:
# in release 1.2 that kept 1,125 um2 of buffers (+20%), sized on a placement
# that was still spreading. Each pass now only weighs the nets, and the
# buffering and the timing repair after placement add what the final
# placement needs.
export GPL_KEEP_OVERFLOW                 = 0
export GPL_ROUTABILITY_DRIVEN            = 1
export PRE_RESIZE_TCL                    = $(CURDIR)/flow/scripts/top_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(CURDIR)/flow/scripts/top_place.tcl

# The intake band script runs again after each repair that can move intake
# cells, with legalization: after the buffering and sizing (the detailed
# placement step follows), after the timing repair after placement, after
# the tree's repair, at global route and in the ECO.
export POST_RESIZE_TCL                   = $(CURDIR)/flow/scripts/top_intake_band.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CURDIR)/flow/scripts/top_band_after_repair.tcl

# The hook after global placement puts in the spare groups behind the
# chains. A pitch of 23 um gives 59 groups of eight spares over both bands,
# the centre channel and the west and east margins, 472 cells or 1.1% of
# the top's 44,700 routed cells. The channels between the outer bank pairs
# hold no rows.
export SPARE_PITCH                       = 23

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER                 = M2
export MAX_ROUTING_LAYER                 = M7
export MIN_CLK_ROUTING_LAYER             = M4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only. The skew bound keeps the tree builder from spending skew
# on data paths, which would reach the port registers and the banks. The
# banks' views give their insertion delay, so their pins are fed that much
# earlier than the top's registers.
export CTS_ARGS                          = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                           -max_skew 30 -max_slew 45
export PRE_CTS_TCL                       = $(CURDIR)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL                      = $(CURDIR)/flow/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING            = 1

# The hook reads the SDC again once the clock is propagated. The flow has
# unset SDC_FILE by then.
export TREE_SDC_FILE                     = $(CURDIR)/constraints/stq_top/flow.sdc

# Margins in ps, at both corners. The repairs after the tree and at global
# route mend hold misses only: with a margin of 0 or more the repair also
# pads every end that meets hold narrowly, which took some 1,500 buffers at
# global route alone. The ECO stage repairs hold on extracted wires with a
# margin of -1 ps, for the same reason.
export SETUP_SLACK_MARGIN                = 10
export HOLD_SLACK_MARGIN                 = -1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals on M2 to M7, set under Routing layers. The hook sets the global
# router's share of each layer, and the global route repairs setup and hold
# again on its own wires.
export PRE_GLOBAL_ROUTE_TCL              = $(CURDIR)/flow/scripts/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL             = $(CURDIR)/flow/scripts/top_route_post.tcl
export PRE_DETAIL_ROUTE_TCL              = $(CURDIR)/flow/scripts/top_drt_pre.tcl
export SKIP_INCREMENTAL_REPAIR           = 0

# ----------------------------------------------------------------------------
# ECO, final reports and GDS
# ----------------------------------------------------------------------------

# Setup and hold repair on the routed database, for the few paths that the
# extracted wires show short after routing.
export ECO_TCL                           = $(CURDIR)/flow/scripts/top_eco.tcl

export PRE_FINAL_REPORT_TCL              = $(CURDIR)/flow/scripts/top_final_report_pre.tcl
