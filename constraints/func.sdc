# Functional mode

set clk_period 1000
set ring_period 5000
set scan_shift 0
source [file join [file dirname [info script]] common.sdc]

# Test mode and BIST select off. The TAP's registers drive QN only, which
# carries the complement of the register.
set_case_analysis 1 [get_pins u_tap.test_mode_reg/QN]
set_case_analysis 1 [get_pins u_tap.bist_select_reg/QN]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
