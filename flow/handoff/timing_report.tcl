# Hand-off timing report of one level or of the flat router

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set kind $::env(REPORT_KIND)
set started [clock seconds]

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}

# Load a level from its final database or from its final DEF, or link the
# top's netlist with the partition's netlist under each of its instances
if {$kind eq "level" && [info exists ::env(REPORT_DEF)]} {
    foreach lef $::env(REPORT_LEFS) {
        read_lef $lef
    }
    set layout $::env(REPORT_DEF)
    read_def $layout
    set copies {}
} elseif {$kind eq "level"} {
    set layout $::env(REPORT_ODB)
    read_db $layout
    set copies {}
} else {
    read_verilog $::env(REPORT_PORT_NETLIST)
    read_verilog $::env(REPORT_TOP_NETLIST)
    link_design $::env(REPORT_DESIGN)
    set copies [get_cells -filter "ref_name == $::env(REPORT_PORT)" *]
    if {[llength $copies] != 8} {
        error "report: [llength $copies] instances of $::env(REPORT_PORT), 8 expected"
    }
}

proc read_parasitics {} {
    global copies
    read_spef $::env(REPORT_SPEF)
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(REPORT_PORT_SPEF)
    }
}
read_parasitics

# Read the constraints of the mode with the trees built, then the parasitics
# again for the port loads that the constraints set
set clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Bound the crossings from the link clocks into the core clock inside the
# partitions, and derate the partition's memories, as the partition's own
# constraints do. The top's constraints are read alone here.
if {$kind eq "flat"} {
    if {$mode eq "func"} {
        foreach clock [get_clocks *_clk] {
            if {[get_name $clock] ne "core_clk"} {
                set_max_delay 700 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
                set_false_path -hold -from $clock -to [get_clocks core_clk]
            }
        }
    }
    # Give each partition the shift-mode exceptions of its own constraints,
    # which the shift-path proof covers: no hold check into the functional
    # data inputs of scan flip-flops or the synchronizers' first stages, and
    # no removal check behind the partition's reset pins
    if {$mode eq "shift"} {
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

    set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

# Write the constraints as the final database holds them
if {[info exists ::env(REPORT_SDC_OUT)] && $::env(REPORT_SDC_OUT) ne ""} {
    write_sdc -no_timestamp -digits 2 $::env(REPORT_SDC_OUT)
    puts "report: wrote [file tail $::env(REPORT_SDC_OUT)]"
}

set out [open $::env(REPORT_OUT) w]
puts $out "Timing of $::env(REPORT_DESIGN) ($kind), mode $mode, corner $corner"
if {$kind eq "level"} {
    puts $out "Layout: [file tail $layout]"
}
puts $out "Parasitics: [file tail $::env(REPORT_SPEF)][expr {$kind eq "flat" ? " and [file tail $::env(REPORT_PORT_SPEF)] under 8 instances" : ""}]"
puts $out "Constraints: [file tail $::env(REPORT_SDC)], clocks propagated"
puts $out ""

# Summarize setup and hold by capture clock
proc slack_summary {clock delay} {
    set worst [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        return [list "" 0 0.0]
    }
    set wns [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
    set failing [find_timing_paths -path_delay $delay -to $clock -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1]
    set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
    return [list $wns [llength $failing] $tns]
}
puts $out "Slack by capture clock (ps)"
puts $out [format "%-12s %10s %8s %10s %10s %8s %10s" clock setup_wns failing setup_tns hold_wns failing hold_tns]
set worst_setup 1e30
set worst_hold 1e30
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [slack_summary [get_clocks $clock] max] setup setup_count setup_tns
    lassign [slack_summary [get_clocks $clock] min] hold hold_count hold_tns
    if {$setup eq "" && $hold eq ""} {
        puts $out [format "%-12s %10s" $clock "no paths"]
        continue
    }
    foreach {name value} [list worst_setup $setup worst_hold $hold] {
        if {$value ne "" && $value < [set $name]} {
            set $name $value
        }
    }
    puts $out [format "%-12s %10s %8d %10.1f %10s %8d %10.1f" $clock \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $setup_count $setup_tns \
        [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $hold_count $hold_tns]
}
puts $out ""

# Collect the port budgets, and the ports that case analysis holds
# constant, from the constraints as written
proc port_budgets {sdc} {
    set budgets {}
    set handle [open $sdc]
    while {[gets $handle line] >= 0} {
        if {[regexp {^set_case_analysis\s+[01]\s+\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
            foreach port $ports {
                dict set budgets $port constant 1
            }
            continue
        }
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{([^\}]+)\}\].*\s-(max|min)\s.*\[get_ports \{([^\}]+)\}\]\s*$} \
                $line -> direction value clock bound ports]} {
            continue
        }
        foreach port $ports {
            dict set budgets $port clock $clock
            dict set budgets $port $bound $value
        }
    }
    close $handle
    return $budgets
}

# Report each port bus with its budget and slack
set sdc_copy [file rootname $::env(REPORT_OUT)].sdc
write_sdc -no_timestamp -digits 2 $sdc_copy
set budgets [port_budgets $sdc_copy]
file delete $sdc_copy
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set buses {}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} {
        continue
    }
    set name [get_name $port]
    regsub {\[\d+\]$} $name {} bus
    dict lappend buses $bus $port
}
puts $out "Port budgets and slack (ps): time outside the level, worst slack of the bus"
puts $out [format "%-24s %-6s %5s %-12s %8s %8s %10s %10s" port dir bits clock max min setup hold]
foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set first [get_name [lindex $ports 0]]
    set clock "-"
    set max "-"
    set min "-"
    if {[dict exists $budgets $first clock]} {
        set budget [dict get $budgets $first]
        set clock [dict get $budget clock]
        if {[dict exists $budget max]} { set max [dict get $budget max] }
        if {[dict exists $budget min]} { set min [dict get $budget min] }
    }
    if {[get_name [lindex $ports 0]] in $clock_sources} {
        puts $out [format "%-24s %-6s %5d %-12s" $bus [get_property [lindex $ports 0] direction] [llength $ports] \
            "clock source"]
        continue
    }
    # Leave out the ports held constant. OpenROAD gives them a slack all the
    # same (-561.5 ps on the partition's scan_en in the functional mode),
    # though no path starts or ends there.
    set setup {}
    set hold {}
    foreach port $ports {
        if {[dict exists $budgets [get_name $port] constant]} {
            continue
        }
        foreach {list property} {setup slack_max hold slack_min} {
            set value [get_property $port $property]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                lappend $list $value
            }
        }
    }
    set setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "-"}]
    set hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "-"}]
    puts $out [format "%-24s %-6s %5d %-12s %8s %8s %10s %10s" $bus [get_property [lindex $ports 0] direction] \
        [llength $ports] $clock $max $min $setup $hold]
}
puts $out ""

# Capture the text of a report command. OpenROAD's with_output_to_variable
# catches an error of the command and goes on with the text it has, so the
# error is kept here and fails the session.
proc report_text {args} {
    set ::report_error ""
    with_output_to_variable text [list apply {{command} {
        if {[catch {{*}$command} message]} {
            set ::report_error $message
        }
    }} $args]
    if {$::report_error ne ""} {
        error "report: [lindex $args 0]: $::report_error"
    }
    return $text
}

# Give insertion and skew of every clock. Each report covers all clocks,
# because OpenROAD's report_clock_skew fails when it is given -clocks.
puts $out "Clock insertion and skew"
puts $out [report_text report_clock_latency -digits 1]
puts $out [report_text report_clock_skew -setup -digits 1]
puts $out [report_text report_clock_skew -hold -digits 1]

# Report the paths that the skew schedule left alone in every partition: the
# memory read data toward the crossbar and the mispredict loop
if {$kind eq "flat" && $mode eq "func"} {
    puts $out "Memory read and mispredict loop paths of each partition (ps)"
    puts $out [format "%-10s %12s %12s %12s %12s %12s %12s" partition read_setup read_hold xbar_setup xbar_hold \
        kill_setup kill_hold]
    foreach copy $copies {
        set name [get_full_name $copy]
        set memories [get_cells -filter "ref_name == fakeregfile_64x64" $name/*]
        if {![llength $memories]} {
            error "report: no buffer memories in $name"
        }
        set row [list $name]
        foreach {from through} [list $memories {} {} [get_pins $name/xb_out_*] {} [get_pins "$name/sa_kill $name/sa_kill_vc*"]] {
            foreach delay {max min} {
                if {[llength $from]} {
                    set paths [find_timing_paths -path_delay $delay -from $from -group_path_count 1]
                } else {
                    set paths [find_timing_paths -path_delay $delay -through $through -group_path_count 1]
                }
                if {![llength $paths]} {
                    error "report: no paths for $name"
                }
                lappend row [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
            }
        }
        puts $out [format "%-10s %12s %12s %12s %12s %12s %12s" {*}$row]
    }
    puts $out ""
}

# Worst path of each group, setup then hold
puts $out "Worst setup path of each group"
puts $out [report_text report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]
puts $out "Worst hold path of each group"
puts $out [report_text report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]
close $out

puts [format "report: %s %s %s %s setup WNS %.1f hold WNS %.1f, %d s" $::env(REPORT_DESIGN) $kind $mode $corner \
    $worst_setup $worst_hold [expr {[clock seconds] - $started}]]
