# ============================================================================
# flow.sdc
# Placement and routing constraints of stq_top
# ============================================================================

# Functional clocks with scan_en and test_mode left free, so that repair sees
# the shift and bypass paths of every mode in one view.
set mode       func
set clk_period 1111
set flow_view  1

source constraints/stq_top/clocks.tcl
source constraints/stq_top/ports.tcl
source constraints/stq_top/crossings.tcl

# scan_en and test_mode change only between tests and between shift and
# capture, at the shift period, so their trees are held to the shift budget
# (10 ns less 4 ns outside) rather than to the functional period.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]
