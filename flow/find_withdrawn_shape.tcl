# ============================================================================
# find_withdrawn_shape.tcl  Find the withdrawn 256x128 macro in flow outputs
# ============================================================================

# The macro goes by its name, or by its outline if renamed
set name_pattern {[A-Za-z0-9_]*256x128[A-Za-z0-9_]*}
set lef_outline  {SIZE\s+16\.720*\s+BY\s+84\.000*\s*;}
set outline_um   {16.72 84.0}

set found {}
set searched 0

proc note {where what} {
    global found
    lappend found "$where: $what"
}

proc read_bytes {path} {
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

proc search_file {path} {
    global name_pattern lef_outline searched
    incr searched
    if {[regexp -nocase {256x128} [file tail $path]]} {
        note $path "a view named for the withdrawn macro"
    }
    set data [read_bytes $path]
    foreach word [lsort -unique [regexp -all -inline -nocase $name_pattern $data]] {
        note $path "names $word"
    }
    if {[regexp -nocase {\.lef(\.gz)?$} $path] && [regexp $lef_outline $data]} {
        note $path "holds a macro of the withdrawn outline"
    }
}

proc search_path {path} {
    if {[file isdirectory $path]} {
        foreach child [lsort [glob -nocomplain -directory $path *]] { search_path $child }
    } elseif {[file isfile $path]} {
        search_file $path
    } else {
        puts "find_withdrawn_shape: $path can't be read"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Files and folders, searched byte by byte
# ----------------------------------------------------------------------------
set paths {}
if {[info exists ::env(FIND_PATHS)]} { set paths $::env(FIND_PATHS) }
foreach path $paths { search_path $path }

# ----------------------------------------------------------------------------
# One database: every master it holds and every instance
# ----------------------------------------------------------------------------
# A session reads one database, so the caller runs one session for each
if {[info exists ::env(FIND_DB)] && $::env(FIND_DB) ne ""} {
    set db_file $::env(FIND_DB)
    if {![file isfile $db_file]} {
        puts "find_withdrawn_shape: $db_file can't be read"
        exit 2
    }
    read_db $db_file
    incr searched
    lassign $outline_um width height
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp -nocase $name_pattern $name]} { note $db_file "holds master $name" }
            if {[$master isBlock]
                && abs([ord::dbu_to_microns [$master getWidth]] - $width) < 0.001
                && abs([ord::dbu_to_microns [$master getHeight]] - $height) < 0.001} {
                note $db_file "master $name has the withdrawn outline"
            }
        }
    }
    set block [ord::get_db_block]
    if {$block ne "NULL"} {
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp -nocase $name_pattern $master]} {
                note $db_file "instance [$inst getName] of $master"
            }
        }
    }
}

# A find exits 1, and a search that could not run exits 2
if {$searched == 0} {
    puts "find_withdrawn_shape: nothing was given to search"
    exit 2
}
if {[llength $found]} {
    puts "find_withdrawn_shape: the withdrawn 256x128 macro was found"
    foreach line $found { puts "  $line" }
    exit 1
}
puts "find_withdrawn_shape: $searched files and databases searched, none holds the withdrawn macro"
exit 0
