# The scan twin of a plain flop master, or an empty string. SDFH and SDFL store QN like DFFHQN and DFFLQN.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> drive flavor]} { return SDFHx${drive}_ASAP7_75t_$flavor }
    if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> drive flavor]} { return SDFLx${drive}_ASAP7_75t_$flavor }
    return ""
}

# Whether a name matches one of a list of patterns.
proc listed {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
