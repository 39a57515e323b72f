# ============================================================================
# hold_classes.tcl  Path classes of the top's hold reports
# ============================================================================

# Shift paths end on a scan flop's SI pin or start or end at a scan port
proc path_class {start end} {
    if {[string match */SI $end] || [string match scan_* $start] || [string match scan_* $end]} {
        return scan
    }
    if {[regexp {^u_slice_\d+/} $start] || [regexp {^u_slice_\d+/} $end]} { return slice }
    if {[regexp {^(tl|walk)_} $start]} { return tl_walk }
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} { return other_port }
    return internal
}

proc path_ends {path} {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
