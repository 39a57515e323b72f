# ============================================================================
# top_picture.tcl  Layout picture of the top, a given width in pixels
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $file }
foreach file $::env(BLOCK_LEFS) { read_lef $file }
read_def $::env(PICTURE_DEF)

# Microns per pixel from the die's width
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(PICTURE_WIDTH)}]

# Power and names hide the cells at this scale
set hidden {}
foreach option {{Nets/Power} {Nets/Ground} {Misc/Instances/Names} {Tracks/Pref} {Tracks/Non Pref}} {
    lappend hidden -display_option [list $option false]
}
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
