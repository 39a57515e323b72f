# ============================================================================
# view_common.tcl  Header notes and wire checks of hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Header notes
# ----------------------------------------------------------------------------
# Puts comment lines at the head of a view, after the writer's own first
# line where that is a comment. Style is liberty, verilog, lef or sdc.
proc note_view {file style lines} {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set first -1
    if {[regexp {^(#|//|/\*)} $text]} { set first [string first "\n" $text] }
    switch $style {
        liberty { set note "/*\n[join [lmap line $lines { string cat " * " $line }] "\n"]\n */" }
        verilog { set note [join [lmap line $lines { string cat "// " $line }] "\n"] }
        default { set note [join [lmap line $lines { string cat "# " $line }] "\n"] }
    }
    set handle [open $file.note w]
    puts -nonewline $handle [string range $text 0 $first]
    puts $handle $note
    puts -nonewline $handle [string range $text [expr {$first + 1}] end]
    close $handle
    file rename -force $file.note $file
}

# Lines of the Liberty header: where the view came from, and the macro's
# typical-only view under it
proc liberty_note {script corner source} {
    list "Written by $script at the [string toupper $corner] corner, from $source." \
        "Estimate: every arc through fakeram7_128x64 rests on the macro's typical-only" \
        "view, read at every corner with a cell derate of 0.90 early and 1.10 late."
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Fails unless every driver with loads has parasitics in full. A driver
# whose net reaches no load (an unused carry or a spare macro bit) has no
# wire and is let pass, as is a driver outside the instance path within,
# where one is given.
proc check_wires {what {within ""}} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "$what: the annotation report has no summary"
    }
    set missing {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        if {$within ne "" && ![string match $within/* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set ends [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
            if {$ends < 2} continue
        }
        lappend missing $name
    }
    if {[llength $missing]} {
        error "$what: [llength $missing] drivers with loads lack parasitics in full, such as [lrange $missing 0 4]"
    }
}
