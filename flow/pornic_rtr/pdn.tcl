# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid in the channels, spine and strips: rails on M1 and M2,
# straps on M5 and M6 as in the partitions, and M7 straps over the whole die
# that carry the block pins and feed the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in pairs, 24 pairs to each partition step of a row and a pair
# centred on every partition. Each copy then sees the same grid, and the
# middle of each partition, where its whole current is taken to enter in the
# drop analysis, lies 0.336 um from a strap of either supply.
set block [ord::get_db_block]
set partition_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtr_port"} {
        lappend partition_x [[$inst getBBox] xMin]
        set partition_width [[$inst getMaster] getWidth]
    }
}
set partition_x [lsort -integer -unique $partition_x]
set partition_step [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]
if {$partition_step % 24 != 0} {
    error "pdn: partition step of $partition_step database units has no whole strap pitch"
}
set units [$block getDefUnits]
set strap_pitch [expr {double($partition_step / 24) / $units}]
set partition_middle [expr {double([lindex $partition_x 0] + $partition_width / 2) / $units}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $units}]
set strap_offset [expr {fmod($partition_middle - 0.336 - $core_x, $strap_pitch)}]
puts [format "pdn: M7 pairs every %.3f um from %.3f um, centred on partitions at %.3f um" \
    $strap_pitch $strap_offset $partition_middle]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts 34 nm apart break the deck's spacing rule, so they are drawn 45 nm
# apart or more.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions: the M7 straps land on each partition's M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rtr_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# NIC memories: M5 straps over each macro cross its M4 supply rails and join
# the M6 straps above. The halo takes out the core straps within 2.16 um of
# a memory, and the memories stand so that the next core strap lies over
# 6 um from their pin edge, because the vias that join a strap to the M2
# rails block the M4 tracks on which the 210 pins of a memory leave it.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells fakeregfile_128x64 -halo {2.16 1.0 2.16 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
