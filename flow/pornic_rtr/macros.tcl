# Top macro placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set west_margin $::env(TOP_WEST_MARGIN)
set spine $::env(TOP_SPINE)

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macros: %-44s %-4s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Find the partitions and the NIC memories
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rtr_port { lappend partitions $inst }
        fakeregfile_128x64 { lappend memories [list [$inst getName] $inst] }
    }
}
if {[llength $partitions] != 8 || [llength $memories] != 4} {
    error "macros: expected eight partitions and four NIC memories, found [llength $partitions] and [llength $memories]"
}

# Place the partitions in two rows of four, x, y, z and w from west to east.
# The plus port is north at R0, link edge up. The minus port is south,
# mirrored (MX), so its link edge faces the south die edge and both crossbar
# edges face the spine.
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
foreach inst $partitions {
    if {![regexp {u_port_([xyzw])([pn])$} [$inst getName] -> dimension direction]} {
        error "macros: [$inst getName] names no link port"
    }
    set column [lsearch {x y z w} $dimension]
    set x [expr {$west_margin + $column * ($partition_width + $channel)}]
    if {$direction eq "p"} {
        place_fixed $inst $x [expr {$die_top - $strip - $partition_height}] R0
    } else {
        place_fixed $inst $x $strip MX
    }
}

# Stand the NIC memories in the east end of the spine, flush with its floor
# less a halo, pins facing the NIC logic in the gaps. The west pair is
# mirrored so that its pins face east.
set memories [lmap pair [lsort -dictionary -index 0 $memories] { lindex $pair 1 }]
set memory_width [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getWidth]]
set spine_bottom [expr {$strip + $partition_height}]
set y [expr {$spine_bottom + 2.16}]
set region 80.0
set gap [expr {($region - 4 * $memory_width) / 3}]
set east_edge [expr {$die_right - 1.08}]
set index 0
foreach inst $memories {
    set x [expr {$east_edge - $region + $index * ($memory_width + $gap)}]
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    place_fixed $inst $x $y [expr {$index < 2 ? "MY" : "R0"}]
    incr index
}
