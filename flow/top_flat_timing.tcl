# ============================================================================
# top_flat_timing.tcl  Flat timing of the top through the slices' netlists
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set mode      $::env(FLAT_MODE)
set flat_dir  $::env(FLAT_DIR)
file mkdir $flat_dir
set failed {}

# ----------------------------------------------------------------------------
# Netlists: the top's and the slice's, linked; the slice's own cells and
# macros are timed by their libraries, not by the slice's Liberty view
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat [kit_cell_libs $corner] $kit_macro_libs] {
        read_liberty -corner $corner $file
    }
}
# FLAT_VIEW liberty times the slices by their Liberty views instead, as the
# top's own sign-off does, for the comparison at the boundary
set view netlist
if {[info exists ::env(FLAT_VIEW)]} { set view $::env(FLAT_VIEW) }
if {$view eq "liberty"} {
    foreach corner $corners {
        foreach block $blocks {
            read_liberty -corner $corner [dict get [lindex $block 2] $corner]
        }
    }
} elseif {$view ne "netlist"} {
    error "flat timing: FLAT_VIEW is $view, not netlist or liberty"
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {$view eq "netlist"} { read_verilog $::env(FLAT_SLICE_NETLIST) }
link_design $top

set slices [lsort [lmap cell [get_cells -filter "ref_name == dtc_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} { error "flat timing: the linked top has [llength $slices] slices" }

# ----------------------------------------------------------------------------
# Parasitics: the top's file, and the slice's file for each copy by its path
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so each file serves every corner
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "netlist"} {
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}

# Every driver with loads must be annotated in full: a slice read without
# its parasitics would time as if its wires were free
lassign [unannotated_loaded_drivers] missing partial annotation
set handle [open $flat_dir/$mode.annotation.txt w]
puts $handle $annotation
close $handle
if {[llength $missing] || [llength $partial]} {
    lappend failed [format "%d drivers not annotated, %d in part, such as %s" [llength $missing] [llength $partial] \
        [lrange [concat $missing $partial] 0 2]]
}

# ----------------------------------------------------------------------------
# Constraints of the mode on the built trees
# ----------------------------------------------------------------------------
# The constraints as resolved on the routed top: the port budgets then count
# from the register that the top's own timing takes as its mean. Read from
# constraints/, the mean would be taken over the slices' registers too, and
# the reference register would lie inside a slice.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# The macro has a typical view only, so it takes twice the derate, as in the
# slice's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at both
# ----------------------------------------------------------------------------
proc worst_slack {corner delay file} {
    with_output_to_variable paths {
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 1
    }
    set handle [open $file a]
    puts $handle $paths
    close $handle
    set worst ""
    foreach line [split $paths "\n"] {
        if {[regexp {\s(-?\d+\.\d)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "flat timing: no $delay path at $corner; see $file" }
    return $worst
}

# Each view writes files of its own: the liberty session runs second, and
# with shared names it replaced the netlist session's summary and paths
set summary [open $flat_dir/$mode.$view.summary.txt w]
puts $summary [format "%-6s %-6s %-6s %12s" Mode Corner Check "Slack (ps)"]
foreach {corner delay check} {ss max setup ss min hold ff min hold ff max setup} {
    set file $flat_dir/$mode.$view.$corner.$check.txt
    file delete -force $file
    set slack [worst_slack $corner $delay $file]
    puts $summary [format "%-6s %-6s %-6s %12.1f" $mode $corner $check $slack]
    if {$slack < 0} { lappend failed "$check at $corner $slack ps" }
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -digits 1 >> $file
}
close $summary
puts [exec cat $flat_dir/$mode.$view.summary.txt]

# ----------------------------------------------------------------------------
# Hold slack at each of the top's own endpoints, for the boundary comparison
# ----------------------------------------------------------------------------
# Endpoints inside the slices, and the slices' input pins of the Liberty
# view, have no counterpart in the other view and are left out
set boundary_slack 50
foreach corner $corners {
    with_output_to_variable paths {
        report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $boundary_slack -format end -digits 2
    }
    set handle [open $flat_dir/$mode.$view.$corner.endpoints.txt w]
    set count 0
    foreach line [split $paths "\n"] {
        if {![regexp {^(\S+)\s.*\s(-?\d+\.\d+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> endpoint slack]} continue
        if {[regexp {^u_slice_\d+/} $endpoint]} continue
        puts $handle "$endpoint $slack"
        incr count
    }
    close $handle
    if {!$count} { lappend failed "no top endpoint under $boundary_slack ps of hold slack at $corner" }
}

if {[llength $failed]} {
    puts "flat timing: $mode FAIL: [join $failed {; }]"
    exit 1
}
puts "flat timing: $mode PASS"
