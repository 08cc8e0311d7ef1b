# Repair of the last routing faults

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Collect the signal nets that the router's last report names
set report [open $::env(ECO_DRC)]
set nets {}
foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            error "eco: the report names net $name, which the database lacks"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] $net
    }
}
close $report

# Take in the nets of a block's other pins near each fault at that block
# A fault at a memory pin can stay while only its own net is routed again,
# because its neighbours keep the tracks that would clear it.
set report [open $::env(ECO_DRC)]
set blocks {}
foreach line [split [read $report] "\n"] {
    if {[regexp {srcs:.*inst:(\S+)} $line match name]} {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst ne "NULL" && [$inst isBlock]} {
            set blocks [list $inst]
        } else {
            set blocks {}
        }
    } elseif {[llength $blocks] && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line \
            match x0 y0 x1 y1]} {
        set cx [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
        set cy [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
        set reach [ord::microns_to_dbu 2.0]
        foreach iterm [[lindex $blocks 0] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [$iterm getAvgXY] found px py
            if {$found && abs($px - $cx) <= $reach && abs($py - $cy) <= $reach} {
                dict set nets [$net getName] $net
            }
        }
        set blocks {}
    }
}
close $report
puts "eco: [dict size $nets] nets to route again"
if {[dict size $nets] == 0} {
    puts "eco: nothing to repair"
    write_db $::env(ECO_OUT)
    exit
}

# Take the fill cells out while cells move, and put them back at the end
remove_fillers

# Move the driver of a faulty net that ends on a memory pin beside that pin,
# outside the memory and its row halo on the pin's side, when it stands more
# than 4 um away.
# Such a net otherwise reaches the pin from behind, round the memory.
global_route -start_incremental
set moved {}
dict for {name net} $nets {
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getInst] isBlock]} {
            lappend pins $iterm
        }
    }
    if {$driver eq "" || [llength $pins] != 1 || [$driver isFixed]} {
        continue
    }
    set pin [lindex $pins 0]
    lassign [$pin getAvgXY] found px py
    lassign [$driver getLocation] dx dy
    if {abs($dx - $px) + abs($dy - $py) < [ord::microns_to_dbu 4.0]} {
        continue
    }
    set box [[$pin getInst] getBBox]
    set gap [ord::microns_to_dbu 3.0]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
        set x [expr {[$box xMin] - $gap - [[$driver getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $driver setLocation $x $py
    lappend moved $driver
    puts "eco: move [$driver getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
if {[llength $moved]} {
    detailed_placement
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}

# Take the wires of the nets off and route them again from new guides
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: route $name again"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
