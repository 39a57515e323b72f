# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $file }
foreach file $::env(BLOCK_LEFS) { read_lef $file }
read_def $::env(PICTURE_DEF)

# Power and names hide the cells at this scale
set hidden {}
foreach option {{Nets/Power} {Nets/Ground} {Misc/Instances/Names} {Tracks/Pref} {Tracks/Non Pref}} {
    lappend hidden -display_option [list $option false]
}
save_image -resolution 0.08 {*}$hidden $::env(PICTURE_PNG)
