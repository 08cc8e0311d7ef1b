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

# Stand the NIC memories in the east end of the spine, pins facing the NIC
# logic in the gaps. The west pair is mirrored so that its pins face east.
# The gaps are about 21 um wide and a 6.48 um lane stays free along the east
# edge for the NIC ports, because with 15.5 um gaps and the last memory
# against the edge the router could not reach every memory pin.
set memories [lmap pair [lsort -dictionary -index 0 $memories] { lindex $pair 1 }]
set memory_width [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getHeight]]
set spine_bottom [expr {$strip + $partition_height}]

# Centre the memories in the spine on a row group. The crossbar pins of wp
# and wn lie under them, and with the memories on the spine's floor the
# pins of wn had only a 2.16 um strip of M2 and M4 to leave by, which the
# global router overflowed.
set row_group 2.16
set y [expr {$spine_bottom + floor(($spine - $memory_height) / 2 / $row_group) * $row_group}]
set region 96.0
set gap [expr {($region - 4 * $memory_width) / 3}]
set east_edge [expr {$die_right - 1.08 - 6.48}]
set index 0
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_pitch 5.4
set strap_first [expr {$core_left + 0.3}]
set strap_pair 0.432
foreach inst $memories {
    set x [expr {$east_edge - $region + $index * ($memory_width + $gap)}]

    # Put the nearest core M5 strap pair 1.08 um beyond the pin edge, inside
    # the grid's halo, so that it is left out and the next one stands 6.5 um
    # away. The pins are on the east edge of a mirrored memory and on the
    # west edge of the others.
    if {$index < 2} {
        set step [expr {round(($x + $memory_width + 1.08 - $strap_first) / $strap_pitch)}]
        set x [expr {$strap_first + $step * $strap_pitch - 1.08 - $memory_width}]
    } else {
        set step [expr {round(($x - 1.08 - $strap_pair - $strap_first) / $strap_pitch)}]
        set x [expr {$strap_first + $step * $strap_pitch + $strap_pair + 1.08}]
    }
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]

    # Then put the pin column halfway between two M5 tracks (0.012 um plus
    # 0.048 um steps). A column a few nm off a track left the router
    # hundreds of spacing faults at the pins, and one halfway routed clean.
    set best $x
    set best_miss 1.0
    for {set step -4} {$step <= 4} {incr step} {
        set moved [expr {$x + $step * 0.054}]
        set pin [expr {$index < 2 ? $moved + $memory_width - 0.012 : $moved + 0.012}]
        set phase [expr {fmod(($pin - 0.012) / 0.048 + 1000.0, 1.0)}]
        if {abs($phase - 0.5) < $best_miss} {
            set best $moved
            set best_miss [expr {abs($phase - 0.5)}]
        }
    }
    place_fixed $inst $best $y [expr {$index < 2 ? "MY" : "R0"}]
    incr index
}
