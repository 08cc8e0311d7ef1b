# CI checks of the placed partition

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Connect every supply pin by the grid's rules, then look for loose ones
global_connect
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "ci: [llength $loose] supply pins unconnected"
if {[llength $loose]} {
    lappend failures "supply pins unconnected: [lrange $loose 0 9]"
}

# Check that every macro is fixed, inside the core, on the site and row grid,
# and clear of the others
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name reaches outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "macro $name is off the site and row grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci: [expr {[llength $boxes] / 2}] macros checked"
foreach failure $failures {
    puts "ci: FAIL $failure"
}
if {[llength $failures]} {
    error "ci: layout check failed"
}

# Legalize the global placement, so that rows and keep-outs can be judged
detailed_placement
check_placement -verbose

# Write the placed partition for the checks that follow
write_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
puts "ci: wrote [file tail $::env(CHECK_DEF)] and [file tail $::env(CHECK_NETLIST)]"
puts "ci: layout PASS"
