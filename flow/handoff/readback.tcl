# Hand-off views and constraints read back around a netlist

set label $::env(READBACK_LABEL)
set failures 0
proc fail {text} {
    global label failures
    puts "readback: $label: FAIL $text"
    incr failures
}

# Read the LEFs, then the Liberty of one corner
foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}

# Link the netlist and count the leaf cells that lack a view
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set unbound [lmap cell $leaves { expr {[get_property $cell liberty_cell] eq "" ? [get_full_name $cell] : [continue]} }]
if {[llength $unbound]} {
    fail "[llength $unbound] cells without a Liberty view, e.g. [join [lrange $unbound 0 3]]"
}
set block [ord::get_db_block]
set odb_count [llength [$block getInsts]]
if {$odb_count != [llength $leaves]} {
    fail "$odb_count cells in the layout database against [llength $leaves] linked"
}
puts "readback: $label: $::env(READBACK_TOP) linked, [llength $leaves] cells"

# Compare every port of each hardened cell with its LEF pins and Liberty pins
foreach {cell ports} $::env(READBACK_PORTS) {
    set expected {}
    set handle [open $ports]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 2 || [lindex $line 1] ni {input output inout}} {
            error "readback: cannot read '$line' in $ports"
        }
        dict set expected [lindex $line 0] [lindex $line 1]
    }
    close $handle

    # Check the LEF pins, and the supply pins by their use
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        fail "no LEF macro $cell"
        continue
    }
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        if {$use in {POWER GROUND}} {
            dict set supplies [$mterm getName] $use
        } else {
            dict set found [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set views [list "LEF" $found]

    # Check the pins of each Liberty library that holds the cell
    foreach lib [get_libs *] {
        set lib_cell [get_lib_cells -quiet [get_name $lib]/$cell]
        if {![llength $lib_cell]} {
            continue
        }
        set found {}
        foreach pin [get_lib_pins -of_objects $lib_cell] {
            dict set found [get_name $pin] [get_property $pin direction]
        }
        lappend views "Liberty [get_name $lib]" $found
    }
    if {[llength $views] < 4} {
        fail "no Liberty view of $cell"
    }
    foreach {view found} $views {
        set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
        set extra [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]
        set turned [lmap name [dict keys $expected] {
            expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
        }]
        if {[llength $missing] || [llength $extra] || [llength $turned]} {
            fail "$cell $view: [llength $missing] ports missing ([join [lrange $missing 0 3]]),\
                [llength $extra] pins not in the netlist ([join [lrange $extra 0 3]]),\
                [llength $turned] with another direction ([join [lrange $turned 0 3]])"
        } else {
            puts "readback: $label: $cell $view: [dict size $found] pins, as the netlist's ports"
        }
    }
    set power [lmap {name use} $supplies { expr {$use eq "POWER" ? $name : [continue]} }]
    set ground [lmap {name use} $supplies { expr {$use eq "GROUND" ? $name : [continue]} }]
    if {"VDD" ni $power || "VSS" ni $ground} {
        fail "$cell LEF supplies: power $power, ground $ground, expected VDD and VSS"
    } else {
        puts "readback: $label: $cell LEF supplies VDD (power) and VSS (ground)"
    }

    # Check that every pin of every instance is connected
    set instances [get_cells -hierarchical -filter "ref_name == $cell" *]
    set open {}
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance] {
            if {![llength [get_nets -quiet -of_objects $pin]]} {
                lappend open [get_full_name $pin]
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] pins of $cell left open, e.g. [join [lrange $open 0 3]]"
    }
    puts "readback: $label: $cell placed [llength $instances] times, [llength $open] open pins"
}

# Read the constraints and sort what check_setup finds
if {$::env(READBACK_SDC) ne ""} {
    read_sdc $::env(READBACK_SDC)
    puts "readback: $label: read $::env(READBACK_SDC)"
    with_output_to_variable report { check_setup -verbose }
    set kind ""
    set findings {}
    set counts {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
            dict set findings $kind {}
            dict set counts $kind $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
            dict lappend findings $kind $name
        } elseif {[regexp {^\[(WARNING|INFO)} $line]} {
            puts "readback: $label: note $line"
        } else {
            error "readback: cannot read the check_setup line '$line'"
        }
    }
    dict for {kind names} $findings {
        if {[llength $names] != [dict get $counts $kind]} {
            error "readback: check_setup counts [dict get $counts $kind] $kind but lists [llength $names]"
        }
        set refused {}
        foreach name $names {
            set query [string map {[ \\[ ] \\]} $name]
            set object [expr {[string first / $name] < 0 ? [get_ports -quiet $query] : [get_pins -quiet $query]}]
            if {![llength $object]} {
                lappend refused $name
                continue
            }
            set slack [get_property $object slack_max]
            set timed [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
            switch -- $kind {
                "input ports missing set_input_delay" {
                    # Accept an input without a delay that a set_max_delay
                    # bounds, or whose every path stops at a gate that the
                    # mode's case analysis shuts, such as the clock port that
                    # a clock multiplexer leaves unselected
                    set ok $timed
                    if {!$ok} {
                        if {![info exists shut]} {
                            set shut {}
                            with_output_to_variable disabled { report_disabled_edges }
                            foreach line [split $disabled "\n"] {
                                if {[regexp {^(\S+) ([^/\s]+) \S+ .*\mconstant\M} $line -> instance pin]} {
                                    dict set shut $instance/$pin 1
                                }
                            }
                        }
                        set ends [find_timing_paths -from $object -unconstrained -group_path_count 1000 \
                            -endpoint_path_count 1]
                        set stops [lmap end $ends { get_full_name [get_property $end endpoint] }]
                        set open [lmap stop $stops { expr {[dict exists $shut $stop] ? [continue] : $stop} }]
                        set ok [expr {[llength $stops] && ![llength $open]}]
                        if {$ok} {
                            puts "readback: $label: $name has no delay and stops at [join [lrange $stops 0 3]],\
                                where the case analysis shuts the gate"
                        }
                    }
                }
                "unclocked register/latch pins" {
                    # Accept a clock pin that this mode holds constant
                    set ok [expr {[sta::pin_sim_logic_value $object] in {0 1}}]
                }
                "unconstrained endpoints" {
                    # Accept a hardened cell's pin that is timed against a live
                    # clock, and whose other checks belong to a clock that this
                    # mode holds constant or to a hold check that an exception
                    # removes
                    set ok [expr {$timed && [string first / $name] >= 0
                        && [get_property [get_cells -of_objects $object] ref_name] in $::env(READBACK_HARDENED)}]
                }
                default {
                    set ok 0
                }
            }
            if {!$ok} {
                lappend refused $name
            }
        }
        if {[llength $refused]} {
            fail "check_setup: [llength $names] $kind, [llength $refused] unexpected: [join [lrange $refused 0 5]]"
        } else {
            puts "readback: $label: check_setup: [llength $names] $kind, each expected"
        }
    }
    if {![dict size $findings]} {
        puts "readback: $label: check_setup: no findings"
    }
}

if {$failures} {
    error "readback: $label: $failures checks failed"
}
puts "readback: $label: PASS"
