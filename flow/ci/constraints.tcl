# CI constraint check of one mode

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

# List endpoints and register clock pins that no constraint times
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT)]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
    puts $text
    error "ci: [file tail $::env(CHECK_SDC)] leaves endpoints or clock pins untimed"
}
puts "ci: [file tail $::env(CHECK_SDC)] times every endpoint"
