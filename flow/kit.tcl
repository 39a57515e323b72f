# ============================================================================
# kit.tcl  Views and cell choices of the ASAP7 kit copy
# ============================================================================

set kit_dir     $::env(KIT_DIR)
set kit_site    asap7sc7p5t
set kit_tap     TAPCELL_ASAP7_75t_R
set kit_tie_hi  {TIEHIx1_ASAP7_75t_R H}
set kit_tie_lo  {TIELOx1_ASAP7_75t_R L}

# Threshold flavours, the first one giving flops
set kit_flavours {R L}
if {[info exists ::env(KIT_FLAVOURS)]} {
    set kit_flavours $::env(KIT_FLAVOURS)
}
set kit_flavour_names {R RVT L LVT SL SLVT}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set kit_macro_lefs [list $kit_dir/lef/fakeram7_128x64.lef]
set kit_rc_script  $kit_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# The macro has a typical view only, read at every corner and derated
set kit_corners {ss ff tt}
set kit_corner_tags {ss SS ff FF tt TT}
set kit_macro_libs [list $kit_dir/lib/NLDM/fakeram7_128x64.lib]

proc kit_cell_libs {corner} {
    global kit_dir kit_flavours kit_flavour_names kit_corner_tags
    set tag [dict get $kit_corner_tags $corner]
    set files {}
    foreach flavour $kit_flavours {
        set vt [dict get $kit_flavour_names $flavour]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
        }
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# ----------------------------------------------------------------------------
# Barred cells, as the kit copy's config.mk gives them
# ----------------------------------------------------------------------------
proc kit_dont_use {} {
    global kit_dir
    set handle [open $kit_dir/config.mk]
    set text [read $handle]
    close $handle
    set cells {}
    foreach line [split $text "\n"] {
        if {[regexp {^export DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
            lappend cells {*}$words
        }
    }
    if {![llength $cells]} {
        error "kit: $kit_dir/config.mk bars no cells; run the kit set-up"
    }
    return $cells
}
