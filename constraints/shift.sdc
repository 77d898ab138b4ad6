# Scan shift

set clk_period 10000
set ring_period 10000
set scan_shift 1
source [file join [file dirname [info script]] common.sdc]

# Test mode on, BIST select off. The TAP's registers drive QN only, which
# carries the complement of the register. scan_en is left free, so that its
# rise and fall are timed from the port to every scan enable and clock gate
# test enable, setup and hold, against the shift clock.
set_case_analysis 0 [get_pins u_tap.test_mode_reg/QN]
set_case_analysis 1 [get_pins u_tap.bist_select_reg/QN]

source [file join [file dirname [info script]] ports.sdc]
