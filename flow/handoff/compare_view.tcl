# Port slacks of the router top, flat or by its timing view

set kind $::env(COMPARE_KIND)
if {$kind ni {flat view}} {
    error "compare: COMPARE_KIND is '$kind', not flat or view"
}
set table $::env(COMPARE_TABLE)
set started [clock seconds]

# Read the cell and memory views of the corner, and the top's view for a
# view session
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}

# Link the top with the partition under each copy, or the wrapper of the view
foreach netlist $::env(COMPARE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(COMPARE_TOP)
set block $::env(COMPARE_BLOCK)
set copies [get_cells -filter "ref_name == $block" *]
if {[llength $copies] != $::env(COMPARE_BLOCK_COPIES)} {
    error "compare: [llength $copies] instances of $block, $::env(COMPARE_BLOCK_COPIES) expected"
}
puts "compare: $kind session, $::env(COMPARE_TOP) linked with [llength $copies] of $block"

# Read the constraints without the clock tree flag, so that every port
# budget counts from the clock port and not from an inner register
unset -nocomplain clock_tree_built
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
puts "compare: read [file tail $::env(COMPARE_SDC)], clocks [lmap clock [all_clocks] { get_name $clock }]"

if {$kind eq "flat"} {
    # Read the parasitics after the constraints, which set the port loads
    read_spef $::env(COMPARE_TOP_SPEF)
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(COMPARE_BLOCK_SPEF)
    }

    # Bound the crossings from every link clock into the core clock inside
    # the partitions, as the flat timing does. The top's constraints bound
    # only the other direction, and the partition's are not read here.
    set core [get_clocks -quiet $::env(COMPARE_CORE_CLOCK)]
    if {[llength $core]} {
        foreach clock [all_clocks] {
            if {[get_name $clock] ne $::env(COMPARE_CORE_CLOCK)} {
                set_max_delay $::env(COMPARE_CROSSING_BOUND) -ignore_clock_latency -from $clock -to $core
                set_false_path -hold -from $clock -to $core
            }
        }
    }

    # Derate the partition's memories by their typical-only view, as the
    # partition's own constraints do
    set memories [get_lib_cells [lmap macro $::env(COMPARE_BLOCK_MACROS) { string cat */ $macro }]]
    if {[llength $memories] != [llength $::env(COMPARE_BLOCK_MACROS)]} {
        error "compare: found [llength $memories] of the memory views $::env(COMPARE_BLOCK_MACROS)"
    }
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories

    # Count the drivers that carry a timed signal without parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "compare: cannot read the parasitic annotation report"
    }
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set query [string map {[ \\[ ] \\]} $name]
        set pin [expr {[string first / $name] < 0 ? [get_ports $query] : [get_pins $query]}]
        set arrival [get_property $pin arrival_max]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] && [string is double -strict $arrival] && abs($arrival) < 1e20} {
            incr unannotated
        }
    }
    puts "compare: parasitics read, $whole unannotated and $partial partly annotated drivers, $unannotated of them timed"
    if {$unannotated} {
        error "compare: $unannotated timed drivers without parasitics"
    }
} else {
    # Derate the view's delays as the chip is to derate the router's
    # instance. Its check arcs already carry the derates of the constraints
    # that wrote them, and no derate here reaches them.
    lassign $::env(COMPARE_VIEW_DERATE) early late
    set_timing_derate -early $early -cell_delay
    set_timing_derate -early $early -net_delay
    set_timing_derate -late $late -cell_delay
    set_timing_derate -late $late -net_delay
    puts "compare: view delays derated by $early (early) and $late (late)"
}

# Find the ports with a delay as the session holds them
set written [file rootname $table].sdc
write_sdc $written
set delayed {}
set handle [open $written]
while {[gets $handle line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]\s*$} $line -> side names]} {
        foreach name $names {
            dict set delayed $name 1
        }
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
        error "compare: cannot read '$line' in $written"
    }
}
close $handle
puts "compare: [dict size $delayed] ports with an input or output delay"

# Write every port with its delay, case value and worst slacks
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set handle [open $table w]
puts $handle "# $kind [file tail $::env(COMPARE_SDC)] [lindex $::env(COMPARE_LIBS) end]"
puts $handle "# port direction clock delay value setup_ps hold_ps"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    set slacks {}
    foreach side {slack_max slack_min} {
        set slack [get_property $port $side]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.2f $slack] : "none"}]
    }
    puts $handle [format "%s %s %d %d %s %s %s" $name [get_property $port direction] \
        [expr {$name in $sources}] [dict exists $delayed $name] $value {*}$slacks]
    incr count
}
close $handle
puts [format "compare: %s %d ports in %s, setup WNS %.2f, hold WNS %.2f, %d s" $kind $count [file tail $table] \
    [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $started}]]
