# ============================================================================
# abstract.sdc
# Constraints of the timing views of stq_top
# ============================================================================

# Functional clocks and port budgets without a driving cell. scan_en and
# test_mode stay free, as in the layout's own constraints, so that the views
# also carry the arcs of the scan ports.
set mode       abstract
set clk_period 1111

source constraints/stq_top/clocks.tcl
source constraints/stq_top/ports.tcl
source constraints/stq_top/crossings.tcl
