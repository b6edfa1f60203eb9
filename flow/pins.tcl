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

# central span of the south edge, or one cluster of pins in each gap of the
# turned arrangement's south band, each cluster starting at the named port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) eq "turned"} {
    source [file join [file dirname [info script]] outline_turned.tcl]
    set outline [turned_outline]
    set margin [expr {[dict get $outline halo] + 5.0}]
    set clusters {}
    foreach gap [dict get $outline gaps] first {est_valid probe_valid ahb_hsel} {
        lassign $gap low high
        lappend clusters [list $first [expr {$low + $margin}] [expr {$high - $margin}]]
    }
} else {
    set pin_span 1340.0
    set span_start [expr {([$die xMin] / double($dbu)) + ($die_width - $pin_span) / 2.0}]
    set clusters [list [list [lindex $ports 0] $span_start [expr {$span_start + $pin_span}]]]
}
set pin_layer met4

# snap each pin to a track of its layer
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_depth 2.0

set starts [lmap cluster $clusters {lsearch -exact $ports [lindex $cluster 0]}]
if {-1 in $starts || [lindex $starts 0] != 0 || $starts ne [lsort -integer $starts]} {
    utl::error FLW 904 "pin clusters start at ports $starts"
}
lappend starts [llength $ports]
foreach cluster $clusters first [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    lassign $cluster name span_start span_end
    set members [lrange $ports $first [expr {$next - 1}]]
    set pitch [expr {($span_end - $span_start) / [llength $members]}]
    if {$pitch < 2 * $track_pitch} {
        utl::error FLW 905 "pins from $name at [format %.3f $pitch] um pitch, under two tracks"
    }
    set index 0
    foreach port $members {
        set x [expr {$span_start + ($index + 0.5) * $pitch}]
        set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_depth / 2.0}]] \
            -pin_size [list $pin_width $pin_depth]
        incr index
    }
    utl::info FLW 903 "placed [llength $members] pins from $name on $pin_layer from [format %.2f $span_start] um\
        at [format %.3f $pitch] um pitch"
}
