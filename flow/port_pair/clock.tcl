# port_pair clock trees

# Clock gates beside their registers
# The placer pulls a gate toward its enable logic, which put some transmit staging gates across the SRAM row from
# their registers; the gated branch then started with a long wire on the gate's weak output and came 0.2 ns late.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads > 0} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
}
detailed_placement
estimate_parasitics -placement

# Trees
# Each clock pin gets a tree of its own. The shorter trees are then padded at their pins to the latency of the
# longest, because every core to link crossing needs the three trees level.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_cell -buf_list $cts_cells \
  -max_skew $cts_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_names {clk_core clk_bp clk_cab}
foreach clock_name $clock_names {
  dict set root_loads $clock_name {}
  foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
    dict lappend root_loads $clock_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set latencies $clock_name [mean_clock_arrival_of [clock_sinks $clock_name]]
}

# Padding, twice: the second pass mends what legalizing the first pass's buffers changed. The target is the
# latest tree that needs no padding.
set target 0.0
foreach pass {1 2} {
  foreach clock_name $clock_names {
    if {![dict exists $clock_pads ${clock_name}_pad] || [llength [dict get $clock_pads ${clock_name}_pad]] == 0} {
      set target [expr {max($target, [mean_clock_arrival_of [clock_sinks $clock_name]])}]
    }
  }
  foreach clock_name $clock_names {
    lassign [pad_clock_branch [dict get $root_loads $clock_name] [clock_sinks $clock_name] $target \
      $clock_pad_cell $clock_pad_sizes ${clock_name}_pad] added latency
    puts [format "Clock %s, padding pass %d: %.3f ns from its tree, %d padding buffers, %.3f ns" $clock_name \
      $pass [dict get $latencies $clock_name] $added $latency]
  }
  detailed_placement
  estimate_parasitics -placement
}
keep_clock_pads
