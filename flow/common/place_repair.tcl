# Placement timing repair

# Repair setup on the placed netlist and legalize what moved
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place repair: placement legal"
estimate_parasitics -placement
report_wns
report_tns
