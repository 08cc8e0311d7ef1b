# Partition pin slacks of the router, flat or on the partition's view

set kind $::env(GAP_KIND)
if {$kind ni {flat top}} {
    error "gap: GAP_KIND is '$kind', not flat or top"
}
set mode $::env(GAP_MODE)
set table $::env(GAP_TABLE)
set started [clock seconds]

# Read the cell and memory views of the corner, and the partition's view
# for a top session
foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
}

# Link the top with the partition's netlist or view under each copy
foreach netlist $::env(GAP_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(GAP_TOP)
set block $::env(GAP_BLOCK)
set copies [get_cells -filter "ref_name == $block" *]
if {[llength $copies] != $::env(GAP_BLOCK_COPIES)} {
    error "gap: [llength $copies] instances of $block, $::env(GAP_BLOCK_COPIES) expected"
}
puts "gap: $kind session, $::env(GAP_TOP) linked with [llength $copies] of $block"

# Read the constraints without the clock tree flag. With it, a port budget
# counts from the register nearest the mean arrival, which the view hides,
# so paths from the ports would differ by the partition's insertion delay.
unset -nocomplain clock_tree_built
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
puts "gap: read [file tail $::env(GAP_SDC)] in $mode mode, clocks [lmap clock [all_clocks] { get_name $clock }]"

# Read the parasitics after the constraints, which set the port loads
read_spef $::env(GAP_TOP_SPEF)
if {$kind eq "flat"} {
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(GAP_BLOCK_SPEF)
    }
}

if {$kind eq "flat"} {
    # Bound the crossings from every link clock into the core clock inside
    # the partitions, as the flat reports do
    set core [get_clocks -quiet $::env(GAP_CORE_CLOCK)]
    if {[llength $core]} {
        foreach clock [all_clocks] {
            if {[get_name $clock] ne $::env(GAP_CORE_CLOCK)} {
                set_max_delay $::env(GAP_CROSSING_BOUND) -ignore_clock_latency -from $clock -to $core
                set_false_path -hold -from $clock -to $core
            }
        }
    }

    # Derate the partition's memories by their typical-only view
    set memories [get_lib_cells [lmap macro $::env(GAP_BLOCK_MACROS) { string cat */ $macro }]]
    if {[llength $memories] != [llength $::env(GAP_BLOCK_MACROS)]} {
        error "gap: found [llength $memories] of the memory views $::env(GAP_BLOCK_MACROS)"
    }
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

# Give each partition the hold exceptions of its own shift constraints, as
# the flat reports do
if {$mode eq "shift" && $kind eq "flat"} {
    foreach copy $copies {
        set name [get_full_name $copy]
        set scan_flops [get_cells -filter "ref_name =~ SDF*" $name/*]
        set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "name == D"]
        set_false_path -hold -from [all_registers] -to [get_pins $name/*.u_first/D]
        set_false_path -hold -through [get_pins "$name/core_rst_n $name/rx_rst_n $name/tx_rst_n"]
    }
    set_false_path -hold -from [all_registers] \
        -through [get_pins {u_port_*/sa_* u_port_*/xb_in_* u_port_*/cfg_*} -filter "direction == input"]
}

# Give the top the exception at the partition's reset pins too. Its own
# shift constraints keep a hold check there, which the flat timing drops,
# and the two sessions would compare different paths.
if {$mode eq "shift" && $kind eq "top"} {
    foreach copy $copies {
        set name [get_full_name $copy]
        set_false_path -hold -through [get_pins "$name/core_rst_n $name/rx_rst_n $name/tx_rst_n"]
    }
}

# Count the drivers that carry a timed signal without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "gap: cannot read the parasitic annotation report"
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
puts "gap: parasitics read, $whole unannotated and $partial partly annotated drivers, $unannotated of them timed"
if {$unannotated} {
    error "gap: $unannotated timed drivers without parasitics"
}

# Find a leaf pin or port on the top's net at a partition pin. A flat
# session's partition pin is hierarchical and has no case value or clock of
# its own, but every leaf on the same net has the same.
proc top_leaf {pin} {
    if {![get_property $pin is_hierarchical]} {
        return $pin
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_hierarchical]} {
            return $other
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        return [sta::get_port_pin $port]
    }
    return {}
}

# Write every partition pin with its clock flag, case value and the worst
# path through it for the corner's check: at the view, the paths that end or
# start at its arcs, and in the flat netlist, those that cross the
# hierarchical pin. The pin's own slack must agree with that path.
set check $::env(GAP_CHECK)
if {$check ni {setup hold}} {
    error "gap: GAP_CHECK is '$check', not setup or hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set handle [open $table w]
puts $handle "# $kind $mode $check [file tail $::env(GAP_SDC)] [lindex $::env(GAP_LIBS) end]"
puts $handle "# pin direction clock value slack_ps kind startpoint endpoint"
set count 0
set timed 0
set loose 0
foreach copy [lsort [lmap copy $copies { get_full_name $copy }]] {
    foreach pin [get_pins -of_objects [get_cells $copy]] {
        set name [get_full_name $pin]
        set leaf [top_leaf $pin]
        if {[llength $leaf]} {
            set clock [sta::is_clock $leaf]
            set value [sta::pin_sim_logic_value $leaf]
        } else {
            set clock 0
            set value "-"
            incr loose
        }
        set slack [get_property $pin slack_$delay]
        set fields [list none - - -]
        if {$clock} {
            # Keep a clock pin's slack, which comes from the data paths that
            # its clock launches or captures, without a path of its own
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                set fields [list [format %.2f $slack] clock - -]
            }
        } elseif {[string is double -strict $slack] && abs($slack) < 1e20} {
            set worst {}
            foreach path [find_timing_paths -through $pin -path_delay $delay] {
                if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {![llength $worst]} {
                error "gap: $name has a slack of $slack but no path through it"
            }
            if {abs([get_property $worst slack] - $slack) > 0.05} {
                error "gap: $name has a slack of $slack, its worst path [get_property $worst slack]"
            }
            if {[$worst is_path_delay]} {
                set path_kind bound
            } elseif {[$worst is_output_delay]} {
                set path_kind output
            } elseif {[$worst is_gated_clock]} {
                set path_kind gating
            } else {
                set path_kind check
            }
            set fields [list [format %.2f $slack] $path_kind [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
            incr timed
        }
        puts $handle [format "%s %s %d %s %s %s %s %s" $name [get_property $pin direction] $clock $value {*}$fields]
        incr count
    }
}
close $handle
puts [format "gap: %s %s %d pins in %s, %d timed, %d without a top net, %s WNS %.2f, %d s" $kind $check $count \
    [file tail $table] $timed $loose $check [worst_slack -$delay] [expr {[clock seconds] - $started}]]
