#!/usr/bin/env tclsh
# Copy of a netlist whose top module no longer has the scan outputs as ports, for the equivalence check
lassign $argv top input output

set channel [open $input]
set text [read $channel]
close $channel

set header_start [regexp -indices -inline "\nmodule\\s+$top\\s*\\(" $text]
if {$header_start eq ""} {
  error "no module $top in $input"
}
set open_paren [lindex $header_start 0 1]
set close_paren [string first ")" $text $open_paren]
set ports {}
foreach port [split [string range $text [expr {$open_paren + 1}] [expr {$close_paren - 1}]] ","] {
  if {[string trim $port] ne "scan_out"} {
    lappend ports [string trim $port]
  }
}
set header "([join $ports {, }])"
set text [string replace $text $open_paren $close_paren $header]

set count [regsub -line {^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out\s*;} $text {\1wire\2 scan_out;} text]
if {$count != 1} {
  error "scan_out declared $count times in $top"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
