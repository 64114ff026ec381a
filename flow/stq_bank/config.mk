# ============================================================================
# config.mk
# Layout settings of the bank partition
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = stq_bank
export DESIGN_NICKNAME = stq_bank
export SDC_FILE        = constraints/stq_bank/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first threshold voltage gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

REGFILE_LIB  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB)
export ADDITIONAL_LIBS = $(REGFILE_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform sets this list after the design does, hence override. Flops
# without a scan twin are barred (DFFHQx4, DFFLQx4, DFFASRHQNx1), so that each
# flop can be swapped for SDFH or SDFL once the floorplan stands. Synthesis
# maps flops to LVT only, like the clock buffers, and the repair after
# placement takes most of them to RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1* \
                                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The register file column (4 x 28 um, gaps and halos) sets the core height
# of 127.44 um. The width gives 54% utilization to the 3,820 um2 of cells
# and register files measured after the scan swap.
export DIE_AREA  = 0 0 57.456 129.6
export CORE_AREA = 1.08 1.08 56.376 128.52

export MACRO_PLACEMENT_TCL = flow/scripts/bank_macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export IO_CONSTRAINTS      = flow/scripts/bank_pins.tcl
export PDN_TCL             = flow/scripts/bank_pdn.tcl
export POST_PDN_TCL        = flow/scripts/bank_pdn_post.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/bank_scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export TNS_END_PERCENT   = 100

# The chains are stitched by location once the first global placement
# stands, before the pins are placed.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/bank_scan_stitch.tcl

# Spare groups go in after the second global placement, behind the chains.
# A pitch of 15 um gives 24 groups of eight spares, 192 cells or 0.9% of the
# 21,050 cells of the routed bank, and puts a spare of each kind within 11 um
# of any cell.
export POST_GLOBAL_PLACE_TCL = flow/scripts/spare_cells.tcl
export SPARE_PITCH           = 15

# The timing repair after placement bars no cells of its own. The hook after
# it takes out the hold buffers that stand on the ideal clock.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = flow/scripts/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/bank_place_repair_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only. The skew bound keeps the tree builder from spending skew
# on data paths, which would reach the port registers and the top's budget.
# A slew bound of 45 ps drove most leaves with BUFx12f. At 60 ps the leaves
# take BUFx4 and BUFx8, which cut the tree's workload power by 0.36 mW, and
# the clock pins still see 42 ps at the typical corner, where sign-off
# allows 60. RVT buffers needed half as many cells again and drew more.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -max_skew 30 -max_slew 60
export PRE_CTS_TCL            = flow/scripts/bank_cts_pre.tcl
export POST_CTS_TCL           = flow/scripts/bank_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The hook reads the SDC again once the clock is propagated. The flow has
# unset SDC_FILE by then.
export TREE_SDC_FILE = constraints/stq_bank/flow.sdc

# Margins in ps, at both corners. Setup and hold are closed on extracted
# wires after routing (ECO_TCL), so the stages before keep small margins on
# their estimates, and the global route mends only hold that misses by more
# than 10 ps. The last hold margin covers the 4 to 6 ps by which flat timing
# of the top reads a block's hold worse than the block alone. Sign-off has
# read the bank's hold about 6 ps above this margin (11.7 to 14.4 ps at a
# margin of 6 ps), so 5 ps leaves every flat hold path above 0 with a few
# ps to spare and pads fewer narrow ends.
export SETUP_SLACK_MARGIN     = 5
export TREE_HOLD_SLACK_MARGIN = 2
export HOLD_SLACK_MARGIN      = -10
export ECO_HOLD_SLACK_MARGIN  = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals on M2 to M5, set under Floorplan, with pins reached on M1. The
# global route repairs setup and hold again on its own wires. The hook closes
# each routing layer along the die edges, pins aside.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/edge_keepout.tcl

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Power recovery and the last setup and hold repair, on extracted wires. This
# extraction read the worst path 11 to 15 ps slower than sign-off did in the
# trial builds, so the setup margin stands for at least 61 ps there, 10 ps
# over the 1.2 bank.
export ECO_TCL                = $(CURDIR)/flow/scripts/bank_eco.tcl
export ECO_SETUP_SLACK_MARGIN = 50
