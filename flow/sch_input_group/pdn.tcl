# ==============================================================================
# pdn.tcl : group power grid up to M6
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block pins are the M6 straps; the top reaches them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro straps
# ------------------------------------------------------------------------------

# The register file's supply pins are M4 bars across its width. M5 straps
# over each macro pick up every bar, and M6 joins them to the core grid. At
# the Liberty power of 4.7 mW a macro, the M4 to M5 and M5 to M6 vias of a
# 2.7 um strap pitch left the macros 3.0 mV from the pins, over the group's
# 0.4% share, so the straps run at half that pitch.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
