# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set spine_bottom [expr {$::env(TOP_STRIP) + [ord::dbu_to_microns [[[$block findInst u_port_xp] getMaster] getHeight]]}]
set spine_top [expr {$spine_bottom + $::env(TOP_SPINE)}]

# Spread ports in name order along the west or east edge on M4 tracks
proc place_side {edge from to patterns} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x [expr {$edge eq "east" ? [ord::dbu_to_microns [$die xMax]] : 0.0}]
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary -unique $names]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set y [expr {$from + ($index + 0.5) * $step}]
        set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "pins: %-5s %7.2f to %7.2f  %3d pins  %s" $edge $from $to [llength $names] $patterns]
}

# Put each link port on the die edge straight out from the partition pin that
# it feeds, on the same M5 track, so the wire crosses the strip alone
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtr_port"} {
        continue
    }
    regexp {u_port_(\w+)$} [$inst getName] -> link
    set north [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(rx|tx)_} $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {$north ? $die_top : 0.0}]
        place_pin -pin_name ${link}_$pin -layer M5 -location [list $x $y] -force_to_die_boundary
        incr placed
    }
}
puts "pins: $placed link ports beside their partition pins"

# NIC ports on the east edge across the spine, beside the NIC memories
place_side east [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}] {nic_*}

# Core clock and reset at the southwest corner, scan along the west spine
place_side west 1.08 [expr {$::env(TOP_STRIP) + 4.0}] {core_clk core_rst_n}
place_side west [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}] {scan_*}

# Check that every port has a place
set loose {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$term getName]
    }
}
if {[llength $loose]} {
    error "pins: no group places [join $loose]"
}
