# ============================================================================
# top_floorplan.tcl  Die, slice rows, keep-outs, regions and pins of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_netlist
check_constrained

proc snap {value grid} { expr {round($value / $grid) * $grid} }
# A new blockage is hard. setSoft takes no value and makes it soft whatever
# it is given, so it is never called; a soft blockage let the placer put
# the APB's logic and pin buffers into the north middle channel.
proc hard_blockage {x0 y0 x1 y1} {
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    set blockage [odb::dbBlockage_create [block] {*}$box]
    if {[$blockage isSoft]} { error "floorplan: the channel blockage at $x0 $y0 is soft" }
}

# ----------------------------------------------------------------------------
# Outline from the slice abstract
# ----------------------------------------------------------------------------
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dtc_slice" *] { get_full_name $cell }]]
if {[lsort [concat $south_slices $north_slices]] ne [lsort $slices]} {
    error "floorplan: the netlist's slices are $slices"
}
set slice_master [[ord::get_db] findMaster dtc_slice]
set slice_w [ord::dbu_to_microns [$slice_master getWidth]]
set slice_h [ord::dbu_to_microns [$slice_master getHeight]]

# The die is 2:1 and a whole number of rows high; its width comes from four
# slices, three channels and the two side blocks. The spine takes all the
# height that the two slice rows leave, so the slices stand at the north and
# south edges, and it must be at least spine_height.
set die_w  [expr {$west_width + 4 * $slice_w + 3 * $slice_channel + $east_width}]
set die_h  [expr {ceil($die_w * $die_aspect / $row_height) * $row_height}]
set die_w  [expr {$die_h / $die_aspect}]
set spine  [expr {$die_h - 2 * $slice_h}]
if {$spine < $spine_height} {
    error "floorplan: the slice rows leave [format %.2f $spine] um for the spine, under $spine_height um"
}
set side   [expr {($die_w - 4 * $slice_w - 3 * $slice_channel) / 2}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices, pin edges facing the spine
# ----------------------------------------------------------------------------
# The columns stand one pitch apart, the slice's width and channel rounded
# down to the column grid, so that no channel grows past slice_channel:
# snapping each column on its own left one channel at 10.26 um
set column_pitch [expr {floor(($slice_w + $slice_channel) / $column_grid) * $column_grid}]
set first_x [snap [expr {($die_w - 3 * $column_pitch - $slice_w) / 2}] $column_grid]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$first_x + $column * $column_pitch}]
}
set south_y 0.0
set north_y [expr {$die_h - $slice_h}]

foreach row {south north} {
    set names  [set ${row}_slices]
    set orient [set ${row}_orient]
    set y      [set ${row}_y]
    foreach name $names x $column_x {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        [[block] findInst $name] setPlacementStatus FIRM
    }
}

set west_x1  [lindex $column_x 0]
set east_x0  [expr {[lindex $column_x end] + $slice_w}]
set spine_y0 [expr {$south_y + $slice_h}]
set spine_y1 $north_y

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
lassign $slice_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $halo_x -halo_width_y $halo_y

# No logic in the channels, so that every bus stays in the spine. The rows
# cut around the slices leave a short row in each channel, with its taps,
# which go, and a hard blockage keeps repair buffers out as well.
proc inside_box {box x0 y0 x1 y1} {
    expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
set channel_rows 0
set channel_taps 0
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[lindex $column_x $column] + $slice_w}]
    set x1 [lindex $column_x [expr {$column + 1}]]
    foreach {y0 y1} [list 0 $spine_y0 $spine_y1 $die_h] {
        hard_blockage $x0 $y0 $x1 $y1
        set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
        foreach row [[block] getRows] {
            if {[inside_box [$row getBBox] {*}$box]} {
                odb::dbRow_destroy $row
                incr channel_rows
            }
        }
        foreach inst [[block] getInsts] {
            if {![[$inst getMaster] isBlock] && [inside_box [$inst getBBox] {*}$box]} {
                odb::dbInst_destroy $inst
                incr channel_taps
            }
        }
    }
}
if {$channel_rows == 0} { error "floorplan: no rows found in the channels" }
puts "floorplan: $channel_rows rows and $channel_taps taps taken out of the channels"

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# A side block whose logic does not fit at the placement density reaches
# into the end of the spine beside it, as far as the shortfall needs.
set members [unit_members]
set areas   [region_areas $members]
set reach   [dict create]
foreach region {west_block spine east_block free} {
    if {![dict exists $areas $region]} { dict set areas $region 0.0 }
}
foreach region {west_block east_block} {
    set need [expr {[dict get $areas $region] / $place_density - $side * $die_h}]
    dict set reach $region [expr {max(0.0, ceil($need / $spine / $column_grid) * $column_grid)}]
}
set west_end   [expr {$west_x1 + [dict get $reach west_block]}]
set east_start [expr {$east_x0 - [dict get $reach east_block]}]
if {$west_end >= $east_start} { error "floorplan: the side blocks' logic fills the spine" }
puts [format "floorplan: cell area west %.0f, spine %.0f, east %.0f, free %.0f um2; west reaches %.1f um and east %.1f um into the spine" \
    [dict get $areas west_block] [dict get $areas spine] [dict get $areas east_block] [dict get $areas free] \
    [dict get $reach west_block] [dict get $reach east_block]]

set boxes [dict create \
    west_block [list [list 0 0 $west_x1 $die_h] [list $west_x1 $spine_y0 $west_end $spine_y1]] \
    spine      [list [list $west_end $spine_y0 $east_start $spine_y1]] \
    east_block [list [list $east_x0 0 $die_w $die_h] [list $east_start $spine_y0 $east_x0 $spine_y1]]]
foreach region {west_block east_block} {
    if {[dict get $reach $region] == 0} { dict set boxes $region [lrange [dict get $boxes $region] 0 0] }
}
fill_regions $members $boxes

# ----------------------------------------------------------------------------
# Pins and checkpoint
# ----------------------------------------------------------------------------
# The north and south pins stand in the middle channel of their row, clear
# of the slices, the west and east pins along the whole edge
set channel_x0 [expr {[lindex $column_x 1] + $slice_w + $pin_channel_clearance}]
set channel_x1 [expr {[lindex $column_x 2] - $pin_channel_clearance}]
set pin_groups [dict map {group spec} $pin_groups {
    lassign $spec edge span patterns
    if {$span eq "channel"} {
        list $edge [expr {$channel_x0 / $die_w}] [expr {$channel_x1 / $die_w}] $patterns
    } else {
        list $edge 0.0 1.0 $patterns
    }
}]
setup_layers
place_top_pins
check_macros

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, west %.3f um, east %.3f um, spine %.3f um" \
    $die_w $die_h $slice_w $slice_h $west_x1 [expr {$die_w - $east_x0}] [expr {$spine_y1 - $spine_y0}]]
save_stage top_floorplan
