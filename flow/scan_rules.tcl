# Scan replacement rules

# Flops that stay off the chains, by instance name: the reset synchronizers,
# the TAP's own registers and all of the test control. Every flop of the test
# control feeds the qualified scan enable or the core reset that clears it
# (the synchronizers, the edge detectors behind a mode fall, the reset-hold
# counter, the key-clear sequencer and flag, the scan qualifier), so a value
# shifted into any of them could end the shift.
set scan_exempt_patterns {
    *_reset_sync.*
    *_rst_sync.*
    u_tap.*
    u_test_ctrl.*
}

proc scan_exempt {name} {
    global scan_exempt_patterns
    foreach pattern $scan_exempt_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Scan twin of a plain flop master, or an empty string
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}
