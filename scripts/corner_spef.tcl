#!/usr/bin/env tclsh
# One corner's parasitics from a nominal SPEF, by the corner's capacitance and resistance units
lassign $argv nominal spef corner capacitance_scale resistance_scale

proc fail {message} {
  puts "FAIL corner parasitics: $message"
  exit 1
}

if {[llength $argv] != 5 || ![string is double -strict $capacitance_scale]
    || ![string is double -strict $resistance_scale]} {
  fail "expected NOMINAL SPEF CORNER CAPACITANCE_SCALE RESISTANCE_SCALE, got '$argv'"
}
if {![file readable $nominal]} {
  fail "cannot read $nominal"
}

# Header up to the name map or the first net
set input [open $nominal]
fconfigure $input -translation binary
set header {}
set scaled {}
while {[gets $input line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
    break
  }
  if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> kind value unit]} {
    if {![string is double -strict $value] || [dict exists $scaled $kind]} {
      fail "$nominal: unparsed header line '$line'"
    }
    set scale [expr {$kind eq "C" ? $capacitance_scale : $resistance_scale}]
    set line [format "*%s_UNIT %s %s" $kind [format %.6g [expr {$value * $scale}]] $unit]
    dict set scaled $kind $line
  }
  lappend header $line
}
foreach kind {C R} {
  if {![dict exists $scaled $kind]} {
    fail "$nominal: no *${kind}_UNIT in its header"
  }
}
if {[eof $input]} {
  fail "$nominal: no nets after its header"
}

# Header, then the rest as it is, into a file renamed only when whole
set partial $spef.partial
file mkdir [file dirname $spef]
set output [open $partial w]
fconfigure $output -translation binary
puts $output [join $header "\n"]
puts $output $line
fcopy $input $output
close $input
close $output
file rename -force $partial $spef

# How the SPEF was made, for the timing scripts to print
set kind "nominal"
if {[file readable $nominal.kind]} {
  set channel [open $nominal.kind]
  set kind [string trim [read $channel]]
  close $channel
}
set channel [open $spef.kind w]
puts $channel "$kind, $corner corner with capacitance x$capacitance_scale and resistance x$resistance_scale"
close $channel
puts "parasitics at $corner: [dict get $scaled C], [dict get $scaled R], $spef"
