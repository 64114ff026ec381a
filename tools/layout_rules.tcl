# ============================================================================
# layout_rules.tcl
# laypnr's own net rules, as procedures for the layout's hooks
# ============================================================================

# The layout's scripts keep to OpenROAD's commands. The three settings below
# have no OpenROAD command of their own, so the hooks call them through these
# procedures, after sourcing this file from $::env(LAYOUT_RULES_TCL)
# (tools/flow.mk). laypnr keeps the net rules in the session only: a hook
# sets them again in each stage that routes or repairs.

# Routing layers of nets, a range such as M6-M7.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Greatest wire length of nets in microns. laypnr's routers route such nets
# first and move them last.
proc bound_net_length {microns nets} {
  set_net_routing -max_length $microns $nets
}

# No repair buffers nets against crosstalk, which no limit asks for. The
# setting is kept in the database.
proc crosstalk_cures_off {} {
  set_signoff_parts -noise_cures 0
}
