# Timing of the endpoints that an ECO changed

set started [clock seconds]
set label $::env(TIMING_LABEL)

# Read one corner's views and the layout, from its DEF or its database
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(TIMING_DEF)]} {
    foreach lef $::env(TIMING_LEFS) {
        read_lef $lef
    }
    set layout $::env(TIMING_DEF)
    read_def $layout
} else {
    set layout $::env(TIMING_ODB)
    read_db $layout
}

# Read the parasitics and the functional constraints with the trees built,
# then the parasitics again for the port loads that the constraints set
read_spef $::env(TIMING_SPEF)
set clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# Find the endpoints that the cone compare listed
set pins {}
set handle [open $::env(TIMING_ENDPOINTS)]
foreach name [split [string trim [read $handle]] "\n"] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "timing: $label has no pin $name"
    }
    lappend pins $pin
}
close $handle
if {![llength $pins]} {
    error "timing: no endpoints in [file tail $::env(TIMING_ENDPOINTS)]"
}

# Report setup and hold slack at each endpoint, then the worst paths
set out [open $::env(TIMING_OUT) w]
puts $out "Changed endpoints of [file tail $layout], $label, parasitics [file tail $::env(TIMING_SPEF)]"
puts $out [format "%-48s %10s %10s" endpoint setup_ps hold_ps]
set worst_setup 1e30
set worst_hold 1e30
foreach pin $pins {
    set row [list [get_full_name $pin]]
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -to $pin]
        if {![llength $paths]} {
            error "timing: no $delay path to [get_full_name $pin]"
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend row [format %.1f $slack]
        if {$delay eq "max"} {
            set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
    puts $out [format "%-48s %10s %10s" {*}$row]
}
puts $out ""
set design [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $out [format "Whole design: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" {*}$design]
puts $out ""
close $out
report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $::env(TIMING_OUT)
report_checks -path_delay min -to $pins -fields {slew cap fanout} -digits 1 >> $::env(TIMING_OUT)
puts [format "timing: %s setup %.1f ps, hold %.1f ps at %d endpoints; design setup WNS %.1f ps, hold WNS %.1f ps; %d s" \
    $label $worst_setup $worst_hold [llength $pins] [lindex $design 0] [lindex $design 2] [expr {[clock seconds] - $started}]]
