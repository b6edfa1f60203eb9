# spine order, west to east
set pin_order {
    est_valid est_ready est_last est_data
    core_clk core_rst_n
    probe_valid probe_ready probe_last probe_data
    fabric_clk fabric_rst_n
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    ahb_hrdata ahb_hreadyout ahb_hresp
    scan_en scan_mode scan_in scan_out
}

# expand buses, least significant bit first
set block [ord::get_db_block]
set ports {}
foreach name $pin_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list -1 $port]
        } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {[llength $bits] == 0} {
        utl::error FLW 901 "port $name not found"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}
if {[llength $ports] != [llength [$block getBTerms]]} {
    utl::error FLW 902 "pin order lists [llength $ports] of [llength [$block getBTerms]] ports"
}

# central span of the south edge
set pin_span 1340.0
set pin_layer met4
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set span_start [expr {([$die xMin] / double($dbu)) + ($die_width - $pin_span) / 2.0}]
set pitch [expr {$pin_span / [llength $ports]}]

# snap each pin to a track of its layer
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_depth 2.0

set index 0
foreach port $ports {
    set x [expr {$span_start + ($index + 0.5) * $pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_depth / 2.0}]] \
        -pin_size [list $pin_width $pin_depth]
    incr index
}
utl::info FLW 903 "placed [llength $ports] pins on $pin_layer from [format %.2f $span_start] um at [format %.3f $pitch] um pitch"
