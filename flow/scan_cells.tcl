# ============================================================================
# scan_cells.tcl  Scan twin of each plain flop of the kit
# ============================================================================

# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same flavour. Both
# keep D, CLK and QN; the Q-output flops of drive 4 have no twin and are barred.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_(R|L|SL)$} $master_name]
}

proc is_flop {master_name} {
    return [regexp {^(DFF|SDF)} $master_name]
}

proc falls {master_name} {
    return [regexp {^(DFFL|SDFL)} $master_name]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
