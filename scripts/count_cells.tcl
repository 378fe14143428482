#!/usr/bin/env tclsh
# Cell counts of a gate netlist, with and without buffers
lassign $argv netlist module

set channel [open $netlist]
set text [read $channel]
close $channel

set counts {}
set inside 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*module\s+([A-Za-z_]\w*)} $line -> name]} {
    set inside [expr {$name eq $module}]
  } elseif {$inside && [regexp {^\s*(sg13g2_\w+|RM_\w+|port_pair)\s+\S+\s*\(} $line -> cell]} {
    dict incr counts $cell
  }
}

set total 0
set buffers 0
set flops 0
set macros 0
dict for {cell count} $counts {
  incr total $count
  if {[string match sg13g2_buf_* $cell]} {
    incr buffers $count
  }
  if {[regexp {^sg13g2_s?dfrbp} $cell]} {
    incr flops $count
  }
  if {![string match sg13g2_* $cell]} {
    incr macros $count
  }
}
puts [format "%s: %d cells, %d without buffers, %d buffers, %d flops, %d macros or partitions" \
  $module $total [expr {$total - $buffers}] $buffers $flops $macros]
