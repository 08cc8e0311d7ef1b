# Partition pin placement

# Spread one group of ports in name order over a stretch of the north or
# south edge, given as shares of the width, on M5 tracks
proc place_group {edge from to patterns} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary -unique $names]
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    set start [expr {$from * $die_width}]
    set step [expr {($to - $from) * $die_width / [llength $names]}]
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set index 0
    foreach name $names {
        set x [expr {$start + ($index + 0.5) * $step}]
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "pins: %-5s %4.2f to %4.2f  %3d pins  %s" $edge $from $to [llength $names] $patterns]
}

# Link edge: receive side west, transmit side east
place_group north 0.02 0.48 {rx_clk rx_rst_n rx_valid rx_vc* rx_tail rx_ctrl rx_phit* rx_crc* rx_credit_*}
place_group north 0.52 0.98 {tx_valid tx_vc* tx_tail tx_ctrl tx_phit* tx_crc* tx_credit_* tx_clk tx_rst_n}

# Crossbar edge: configuration and requests west, read data in the middle
# below the read multiplexer, then the core clock, crossbar input and scan
place_group south 0.02 0.14 {cfg_* core_rst_n}
place_group south 0.14 0.32 {sa_req_* sa_kill* sa_confirm sa_gnt sa_avail* sa_rd*}
place_group south 0.32 0.56 {xb_out_*}
place_group south 0.56 0.58 {core_clk}
place_group south 0.58 0.84 {xb_in_*}
place_group south 0.84 0.94 {sa_tx_* sa_credit_* sa_hold sa_drained}
place_group south 0.94 0.98 {scan_*}

# Check that every port has a place
set loose {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$term getName]
    }
}
if {[llength $loose]} {
    error "pins: no group places [join $loose]"
}
