# Power of one routed level at one corner

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Give every net and input the same toggle rate per clock cycle, so that
# two layouts of one netlist compare alike. Leakage does not depend on it.
set activity $::env(POWER_ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# Totals by group
set out $::env(POWER_OUT)
report_power -digits 4 > $out

puts "power: [file tail $out] at activity $activity"
