#!/usr/bin/env tclsh
# usage: eqcheck_netlist.tcl IN.v OUT.v TOP PORT..
# Copies a netlist with the named outputs of TOP turned into plain wires, for a
# check against a reference written without them.

lassign $argv source target top
set ports [lrange $argv 3 end]
if {$top eq "" || ![llength $ports]} {
    puts stderr "usage: eqcheck_netlist.tcl IN.v OUT.v TOP PORT.."
    exit 1
}

set channel [open $source r]
set text [read $channel]
close $channel

set start [regexp -indices -inline "\\mmodule\\s+\\\\?$top\\s*\\(" $text]
if {![llength $start]} {
    puts stderr "eqcheck_netlist: no module $top in $source"
    exit 1
}
set head_start [lindex $start 0 0]
set head_end [string first ";" $text [lindex $start 0 1]]
set head [string range $text $head_start $head_end]
set body_end [string first "endmodule" $text $head_end]
set body [string range $text $head_end+1 $body_end-1]

foreach port $ports {
    set removed [regsub ",\\s*$port\\s*(?=,|\\))" $head "" head]
    if {!$removed} { set removed [regsub "\\(\\s*$port\\s*,?" $head "(" head] }
    set range "(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?)"
    if {[regexp -line "^\\s*wire$range$port\\s*;" $body]} {
        set declared [regsub -line "^\\s*output$range$port\\s*;\\s*\n" $body "" body]
    } else {
        set declared [regsub -line "^(\\s*)output$range$port\\s*;" $body "\\1wire\\2$port;" body]
    }
    if {$removed != 1 || $declared != 1} {
        puts stderr "eqcheck_netlist: output $port of $top not found once in the port list and declarations"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 $head_start-1]$head$body[string range $text $body_end end]"
close $channel
