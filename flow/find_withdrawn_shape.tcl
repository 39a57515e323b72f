# ============================================================================
# find_withdrawn_shape.tcl  Masters and instance counts of one database
# ============================================================================

# flow/find_withdrawn_shape.py judges the listing. Its last line tells a
# whole listing from one cut short by a crash.
set db_file $::env(FIND_DB)
set listing $::env(FIND_LISTING)
if {![file isfile $db_file] || ![file readable $db_file]} {
    puts "find_withdrawn_shape: $db_file can't be read"
    exit 2
}
read_db $db_file

# Instances per master
set block [ord::get_db_block]
array set placed {}
set instances 0
if {$block ne "NULL"} {
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![info exists placed($name)]} { set placed($name) 0 }
        incr placed($name)
        incr instances
    }
}

# Masters of every library
set handle [open $listing w]
puts $handle "database $db_file"
set masters 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set count [expr {[info exists placed($name)] ? $placed($name) : 0}]
        puts $handle [format "master %s %s %.3f %.3f %s %d" [$lib getName] $name \
            [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
            [expr {[$master isBlock] ? "block" : [string tolower [$master getType]]}] $count]
        incr masters
    }
}
puts $handle "end $masters masters $instances instances"
close $handle
exit 0
