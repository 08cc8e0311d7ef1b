# Top clock tree completion

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the top's registers against the partitions' registers in shift
# mode. The tree builder takes the multiplexer's scan input for a sink and
# balances it against the partitions' pins plus the insertion that their
# views carry, so the top's own tree below the multiplexer comes on top. The
# scan input is moved up its chain of buffers by that depth.
proc view_insertion {lib pin kind} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0 || ![regexp -start $start \
            "${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*\\S\\s*values\\(\"(\[-0-9.\]+)" \
            $text match value]} {
        error "clock: no $kind clock tree path for $pin in $lib"
    }
    return $value
}
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "INF" && $arrival ne "-INF"} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock: no arrival at [llength $pins] pins"
    }
    expr {$sum / $count}
}

# Partitions' registers: arrival at the scan clock pin plus the mean of the
# view's shortest and longest path below it
set view [lsearch -inline $::env(LEVEL_SLOW_LIBS) *rtr_port_slow.lib]
set view_lag [expr {([view_insertion $view scan_clk min] + [view_insertion $view scan_clk max]) / 2.0}]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtr_port"} {
        lappend partition_pins [get_pins [$inst getName]/scan_clk]
    }
}
set target [expr {[mean_arrival $partition_pins] + $view_lag}]

# Top registers: scan arrival at the multiplexer plus the core clock's
# depth from the multiplexer's core input to the registers
set mux ""
foreach inst [$block getInsts] {
    if {[string match AO22* [[$inst getMaster] getName]] && [string match *clk_mux* [$inst getName]]} {
        set mux [$inst getName]
    }
}
set core_input ""
set scan_input ""
foreach pin {A1 A2 B1 B2} {
    foreach clock [get_property [get_pins $mux/$pin] clocks] {
        if {[get_property $clock name] eq "core_clk"} {
            set core_input $pin
        } elseif {[get_property $clock name] eq "scan_clk"} {
            set scan_input $pin
        }
    }
}
if {$core_input eq "" || $scan_input eq ""} {
    error "clock: no core and scan inputs found on $mux"
}
set top_lag [expr {[mean_arrival [all_registers -clock core_clk -clock_pins]] \
    - [get_property [get_pins $mux/$core_input] arrival_max_rise]}]
proc top_shift_arrival {} {
    upvar mux mux scan_input scan_input top_lag top_lag
    expr {[get_property [get_pins $mux/$scan_input] arrival_max_rise] + $top_lag}
}
puts [format "clock: shift arrival %.1f ps at the partitions' registers (view %.1f ps below the pin),\
    %.1f ps at the top's (tree %.1f ps below %s)" $target $view_lag [top_shift_arrival] $top_lag $mux]

# Take the scan input one buffer up its chain while that brings the top's
# registers nearer the partitions'
set removed 0
while {[top_shift_arrival] - $target > 0.0} {
    set iterm [[$block findInst $mux] findITerm $scan_input]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set upstream [[$driver findITerm A] getNet]
    set saving [expr {[get_property [get_pins $mux/$scan_input] arrival_max_rise] \
        - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    if {[top_shift_arrival] - $saving < $target - $saving / 2.0} {
        break
    }
    $iterm disconnect
    $iterm connect $upstream
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    estimate_parasitics -placement
}

# Delay the scan input where the top's registers come early
set added 0
while {$target - [top_shift_arrival] > 10.0 && $added < 12} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $mux/$scan_input] \
        -buffer_name scan_delay -net_name scan_delay
    incr added
    estimate_parasitics -placement
}
puts [format "clock: %d scan buffers taken out and %d added; shift arrival %.1f ps at the top's registers\
    against %.1f ps" $removed $added [top_shift_arrival] $target]

# Hold the scan clock's tree against later repairs, which see a static net
# in the functional constraints, and put the scan clock back to a constant
set pending [list [[$block findBTerm scan_clk] getNet]]
set count 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            lappend pending [[$inst findITerm Y] getNet]
            incr count
        }
    }
}
delete_clock [get_clocks scan_clk]
puts "clock: $count buffers of the scan clock's tree held"

# Free the delay cells for the hold repair that follows. The receive inputs
# need about 60 ps each at the fast corner, and a delay cell gives nearly
# twice a buffer's delay for its area.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    puts "clock: hold repair may use $::env(HOLD_DELAY_CELLS)"
}

source $::env(FLOW)/clock/tree_post.tcl
