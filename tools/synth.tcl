# gatesyn synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synth: $top into $out"

# Read the slow corner, cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Bar cells that have no scan twin, latches, and the scan cells themselves.
# DFFHQx4 and DFFLQx4 have Q outputs that no scan flop offers.
set_dont_use $::env(SYNTH_DONT_USE)

# Read the sources
set rtl_options [list -top $top]
foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off RTL check and the equivalence checker can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer clock gates on shared enables
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Read the functional constraints with scan enable free, as the layout flow
# does. The file sources the procedures of the sign-off command, which lie
# outside the folders that gatesyn lets an SDC file read.
set scan_en_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the inner stages and the hints that eqcheck follows
synthesize -effort high -stages $out/stages
write_hints $out/hints
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$top.v
puts "synth: done"
