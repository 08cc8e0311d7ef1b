# Stage timing report

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary, the worst endpoint of each group, then the worst paths in full
set out $::env(TIMING_OUT)
report_wns > $out
report_tns >> $out
report_worst_slack -min >> $out
report_checks -path_delay max -group_path_count 1 -format end >> $out
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end > $out.failing
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout cap slew} >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
puts "timing: report in [file tail $out]"
