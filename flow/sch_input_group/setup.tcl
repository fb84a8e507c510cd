# ==============================================================================
# setup.tcl : common setup of every group flow hook
# ==============================================================================

source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/scan.tcl

# Block plan
set ::group_macro        fakeregfile_64x64
set ::group_scan_enable  scan_en
set ::group_scan_in      {scan_in[0] scan_in[1]}
set ::group_scan_out     {scan_out[0] scan_out[1]}

# Height of the stripe along the band edge where the block leaves M6 to the
# top (m6_stripe.tcl)
set ::group_m6_stripe_um 20.0
