# Partition macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc place_fixed {inst x y orientation} {
    set site 0.054
    set x [expr {floor($x / $site + 1e-6) * $site}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macros: %-40s %-4s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Find the memories
set buffers [instances_of fakeregfile_64x64]
set tables [instances_of fakeram7_256x32]
if {[llength $buffers] < 4 || [llength $tables] != 1} {
    error "macros: expected at least four VC buffers and one pattern table, found [llength $buffers] and [llength $tables]"
}

# Stand the VC buffers on the crossbar edge, evenly spaced, the outer ones
# flush with the core sides. The pins lie on the left edge (M4), so the west
# half is mirrored and every pin edge faces a gap of logic toward the centre.
set buffer_width [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getHeight]]
set count [llength $buffers]
set gap [expr {($core_right - $core_left - $count * $buffer_width) / ($count - 1)}]
if {$gap < 14.0} {
    error "macros: gaps of [format %.1f $gap] um between VC buffers leave rows without taps"
}
set index 0
foreach inst $buffers {
    set x [expr {$core_left + $index * ($buffer_width + $gap)}]
    if {$index == $count - 1} {
        set x [expr {$core_right - $buffer_width}]
    }
    set orientation [expr {$index < $count / 2 ? "MY" : "R0"}]
    place_fixed $inst $x $core_bottom $orientation
    incr index
}

# Put the pattern table in the north-west corner, pins facing east into the
# header and route logic behind the receive FIFO. Its bottom lands on the
# 2.16 um grid of rows and M4 tracks.
set table [lindex $tables 0]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]
set table_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $table_height) / 2.16) * 2.16}]
if {$table_bottom < $core_bottom + $buffer_height} {
    error "macros: the core is too short for the pattern table above a VC buffer"
}
place_fixed $table $core_left $table_bottom MY
