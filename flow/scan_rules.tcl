# Scan replacement rules

# Flops that stay off the chains, by instance name
set scan_exempt_patterns {
    *u_tap.*
    *_rst_sync.*
    *u_test_ctrl.*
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
