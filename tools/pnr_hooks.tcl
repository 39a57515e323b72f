# ============================================================================
# pnr_hooks.tcl  Router commands that the layout stages call by role
# ============================================================================

# Markers that remain after the router mends a routed block
proc route_mend {} {
    return [finish_route]
}

# Opens, dead ends and rings of the routed wiring, by metal alone
proc wiring_faults {} {
    return [check_wiring]
}

# Timing and repair on the flow's own derates and margins, without the
# router's built-in aim at the sign-off reading
proc plain_repair_timing {} {
    set_signoff_aim -off
}

# Extraction of the routed wires for timing, so that the timer and the
# written parasitics carry them
proc extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Hold repair of the ends that miss the margin alone: by default the repair
# also pads ends that already meet it
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -allow_setup_violations -hold_missed_only
}
