#!/usr/bin/env tclsh
# usage: remove_port.tcl PORT NETLIST
# The port leaves the top module's port list and stays as a wire, in place.

lassign $argv port path
set channel [open $path]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+\\S+\\s*\\((\[^;\]*)\\);" $text -> list]} {
    error "remove_port: no module header in $path"
}
lassign $list first last
set ports [lmap name [split [string range $text $first $last] ,] {string trim $name}]
if {$port ni $ports} {
    error "remove_port: $port is no port of $path"
}
set kept [lsearch -all -inline -not -exact $ports $port]
set text [string replace $text $first $last "\n    [join $kept ",\n    "]"]
set count [regsub "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]
if {$count != 1} {
    error "remove_port: no output declaration of $port in $path"
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
