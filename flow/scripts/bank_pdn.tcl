# ============================================================================
# bank_pdn.tcl
# Bank power grid, exposed on M5 for the top
# ============================================================================

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M5 straps are the bank's supply pins; the top joins them from M6. The top
# feeds the bank's whole current along them to its stacks beside the bank's
# centre line, so they are 0.216 um wide, the next width that the grid allows
# after 0.12, for 11% of the M5 tracks.
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe  -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid bank -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.30
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The register files carry their supply on M4 rails, 96 nm tall, which the
# M5 straps cross. The wide power via that matches a 0.216 um strap would
# put two rows of wide cuts there. The kit's V4 via is used instead, whose
# M4 plate bank_pdn_post.tcl brings back to the cut's height.
define_pdn_grid -name regfile -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid regfile -layers {M4 M5} \
  -dont_use_vias {M5_M4widePWR0p864}
