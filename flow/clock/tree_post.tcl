# Clock tree completion and repair

set block [ord::get_db_block]

# Collect the leaf nets below a clock net: nets that drive register clock pins
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } elseif {[string match {[SD]DF*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Centre of the nearest vertical power strap on a layer beyond an edge, at a
# height that the strap spans
proc strap_beyond {block layer edge side y} {
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "POWER"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[$wire getDY] < [$wire getDX] || $y < [$wire yMin] || $y > [$wire yMax]} {
                    continue
                }
                set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
                if {($centre - $edge) * $side <= 0} {
                    continue
                }
                if {$best eq "" || abs($centre - $edge) < abs($best - $edge)} {
                    set best $centre
                }
            }
        }
    }
    return $best
}

# Give each memory a clock buffer of its own beside its clock pins, driven
# from the net that feeds the nearest leaf buffer of its tree, so that the
# memory sees the same number of buffers as the registers around it
set memories [dict create]
foreach entry $::memory_clock_pins {
    lassign $entry iterm root_name
    dict lappend memories [[$iterm getInst] getName] $entry
}
set count 0
dict for {name entries} $memories {
    lassign [lindex $entries 0] first root_name
    set root [$block findNet $root_name]
    lassign [pin_location $first] x y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        set leaf [driver_of $net]
        if {$leaf eq ""} {
            continue
        }
        lassign [$leaf getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no leaf buffer below $root_name for $name"
    }
    set parent [[$best findITerm A] getNet]
    set master [$best getMaster]
    incr count
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    set box [[$first getInst] getBBox]
    set gap [ord::microns_to_dbu 1.0]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set side -1
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
        set side 1
        set x [expr {[$box xMax] + $gap}]
    }

    # Move the buffer under the first supply strap beyond the pin edge
    # Where the grid leaves the pin side of a memory without straps, a buffer
    # at the edge draws its current along several um of rails.
    if {[info exists ::env(MEMORY_BUFFER_STRAP)]} {
        set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
        set strap [strap_beyond $block $::env(MEMORY_BUFFER_STRAP) $edge $side $y]
        if {$strap eq ""} {
            error "clock: no $::env(MEMORY_BUFFER_STRAP) strap beyond the pin edge of $name"
        }
        set x [expr {$strap - [$master getWidth] / 2}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s, fed like leaf %s from %s" $name [$net getName] [$best getName] [$parent getName]]
}
global_connect
detailed_placement

# Balance the scan clock's way into the clock multiplexers, so that in shift
# mode every register sees the scan clock at the same time although the
# functional trees below the multiplexers differ in depth. A probe clock on
# the scan clock port gives the arrival at each multiplexer's scan input, and
# hold buffers delay the early ones.
set muxes {}
foreach inst [$block getInsts] {
    if {[string match AO22* [[$inst getMaster] getName]] && [string match *clk_mux* [$inst getName]]} {
        lappend muxes [$inst getName]
    }
}
if {[llength $muxes] > 1} {
    create_clock -name scan_probe -period 4000 [get_ports scan_clk]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Time from each multiplexer's output to the mean of its registers
    proc tree_lag {mux} {
        set output [get_pins $mux/Y]
        set clock [lindex [get_property $output clocks] 0]
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "INF" && $arrival ne "-INF"} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        expr {$sum / $count - [get_property $output arrival_max_rise]}
    }
    proc scan_arrival {mux} {
        get_property [get_pins $mux/B1] arrival_max_rise
    }
    set lag [dict create]
    set target 0.0
    foreach mux $muxes {
        dict set lag $mux [tree_lag $mux]
        set total [expr {[scan_arrival $mux] + [dict get $lag $mux]}]
        set target [expr {max($target, $total)}]
        puts [format "clock: %s scan input %.1f ps, tree below %.1f ps" $mux [scan_arrival $mux] [dict get $lag $mux]]
    }
    set count 0
    foreach mux $muxes {
        for {set step 0} {$step < 12} {incr step} {
            set before [expr {[scan_arrival $mux] + [dict get $lag $mux]}]
            if {$target - $before < 10.0} {
                break
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $mux/B1] \
                -buffer_name scan_delay -net_name scan_delay
            incr count
            estimate_parasitics -placement
        }
        puts [format "clock: %s shift arrival %.1f ps against %.1f ps" $mux \
            [expr {[scan_arrival $mux] + [dict get $lag $mux]}] $target]
    }
    puts "clock: $count delay buffers on the scan clock"
    delete_clock [get_clocks scan_probe]

    # Hold the scan clock's nets and buffers as they are, because later
    # repairs see a static net in the functional mode and would rebuild it
    set pending [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set_dont_touch [get_cells [$inst getName]]
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    detailed_placement
}

# Apply the written skew schedule to the balanced tree
if {[info exists ::env(SKEW_SCHEDULE)]} {
    source $::env(FLOW)/clock/skew_schedule.tcl
}

# Read the layout constraints again with the tree built, so that the port
# delays count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners, and legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
