# ============================================================================
# floorplan.tcl  Slice outline, macro columns, keep-outs and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Outline from the netlist's area at the planned utilization
# ----------------------------------------------------------------------------
proc area_um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Flops count at the size of their scan twins, which replace them later;
# port buffers, repair, the clock tree and hold buffers add area_growth
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

set site_width 0.054
set row_height 0.27
set core_area  [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $aspect_ratio / $row_height)}]

# The frozen outline replaces the estimate; the estimate is still printed
set estimate [format "%.2f x %.2f um" $core_width $core_height]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    puts "floorplan: frozen core $core_width x $core_height um, the netlist's estimate $estimate"
}

set macro_width  16.72
set macro_height 21.60
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set strip [expr {$core_height - $column_height - [lindex $macro_halo 1]}]
if {$strip < 10.0} {
    error "floorplan: the core is [format %.1f $core_height] um high, too low for four macros and an interface strip"
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $kit_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, strip %.1f um" \
    $cell_area $macro_area $core_width $core_height $strip]

# ----------------------------------------------------------------------------
# Macro columns on the south side, away from the pin edge
# ----------------------------------------------------------------------------
# A is flush with the west edge, B follows the LP read path, and C stands
# back to back with B; what is left east of C holds the FP compare logic
set free_width [expr {$core_width - 3 * $macro_width}]
set read_path  [expr {$site_width * round($free_width * $read_path_share / $site_width)}]
set column_x [dict create \
    A $x0 \
    B [expr {$x0 + $macro_width + $read_path}] \
    C [expr {$x0 + 2 * $macro_width + $read_path}]]

set placed 0
foreach {column spec} $macro_columns {
    set x [dict get $column_x $column]
    set y [expr {$y0 + $column_height}]
    foreach pattern [dict get $spec pattern] {
        set cells [get_cells -filter "ref_name == fakeram7_128x64" $pattern]
        if {[llength $cells] != 1} {
            error "floorplan: $pattern names [llength $cells] macros in column $column"
        }
        set y [expr {$y - $macro_height}]
        place_macro -macro_name [get_full_name $cells] -location [list $x $y] \
            -orientation [dict get $spec orient] -exact
        set y [expr {$y - $macro_gap}]
        incr placed
    }
}
if {$placed != [llength [macro_insts]]} {
    error "floorplan: $placed of [llength [macro_insts]] macros are in a column"
}

# ----------------------------------------------------------------------------
# Keep-outs: no rows in the halos, half density at the pin edges
# ----------------------------------------------------------------------------
# The strips start past the row-end cells, which stay outside blockages,
# so they are drawn after the taps from where the row ends really stand:
# rows start on the site grid, up to a site past the halo, and the end cell
# can stand further in. They run on past the column tops, where the macros'
# buses turn north to the strip: global routing overflowed at those corners
# while cells stood there at full density.
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $halo_x -halo_width_y $halo_y

set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $kit_tap] getWidth]]
set tap_x {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $kit_tap} {
        lappend tap_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
}

foreach {column spec} $macro_columns {
    set x [dict get $column_x $column]
    if {[dict get $spec pins] eq "east"} {
        set edge [expr {$x + $macro_width + $halo_x}]
        set from $edge
        foreach tap $tap_x {
            if {$tap >= $edge - 0.01 && $tap < $edge + 1.0} {
                set from [expr {max($from, $tap + $tap_width)}]
            }
        }
    } else {
        set edge [expr {$x - $halo_x}]
        set to $edge
        foreach tap $tap_x {
            if {$tap + $tap_width <= $edge + 0.01 && $tap + $tap_width > $edge - 1.0} {
                set to [expr {min($to, $tap)}]
            }
        }
        set from [expr {$to - $pin_keepout}]
    }
    create_blockage -region [list $from $y0 [expr {$from + $pin_keepout}] \
        [expr {$y0 + $column_height + [lindex $macro_halo 1] + $pin_keepout_above}]] \
        -max_density $pin_keepout_density
}

# Half density above the seam of the back-to-back columns, where the east-west
# nets between the LP read path and the FP logic cross just above the column
# tops: the frozen outline left three gcell edges there one track over the
# adjusted capacity
foreach {column spec} $macro_columns {
    if {![dict exists $spec back_to_back]} continue
    set seam [dict get $column_x $column]
    set top  [expr {$y0 + $column_height + $halo_y}]
    create_blockage -region [list [expr {$seam - $seam_keepout_width / 2.0}] $top \
        [expr {$seam + $seam_keepout_width / 2.0}] [expr {$top + $seam_keepout_height}]] \
        -max_density $pin_keepout_density
}

