# ============================================================================
# top_rcx.tcl  Extraction of the recovered top as sign-off extracts, for the
#              ECO's hold repair
# ============================================================================
# Runs in OpenROAD, on the DEF of the recovery stage. The router's own
# extraction reads hold 1.6 to 5.0 ps better than sign-off's at the ends
# that sign-off puts under 6 ps (Kokshetau-DTC runs, top hold record,
# section 11), and the flow's timing, given an SPEF of sign-off's kind, read
# the path that sign-off failed as sign-off did (section 10). The ECO times
# hold on this SPEF, so that its margin can be the boundary figure.

set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_lef $::env(TOP_SLICE_VIEWS)/dtc_slice.lef
read_def $out_dir/top_recover.def

# The kit's via resistances, given in kOhm a cut to the estimates, onto the
# cut layers, which the extraction reads
set handle [open $kit_rc_script]
set text [read $handle]
close $handle
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} $text]
if {![llength $vias]} { error "rcx: $kit_rc_script gives no via resistance" }
foreach {line name kohm} $vias {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "rcx: the kit's $name is no layer of the database" }
    $layer setResistance [expr {$kohm * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/top_recover.spef
puts "rcx: [llength [[ord::get_db_block] getNets]] nets extracted to $out_dir/top_recover.spef"
