# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Swap every plain flip-flop for the scan flip-flop of the same edge, drive
# and threshold. Synchronizer stages (u_first, u_second) keep their plain
# cells, so that no second input reaches a crossing; the reset synchronizers
# have an asynchronous clear, which no scan flip-flop offers.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {\.u_(first|second)$} $name]} {
        incr kept
        continue
    }

    # Note the connections, then put the scan cell in place of the old one
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    set scan_inst [odb::dbInst_create $block $scan_master $name]

    # Join the old nets and the scan enable
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: swapped $swapped flip-flops, kept $kept synchronizer stages"

# Open every clock gate in shift. Inferred gates come with the test enable
# tied low, and the tie cell goes once nothing else reads it.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_en} {
        continue
    }
    $se disconnect
    $se connect $scan_en
    incr opened
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }
}
puts "scan: joined the test enable of $opened clock gates to scan_en"
