# IHP SG13G2 cells, tracks and supplies

# Scan flops for the plain ones synthesis uses
proc scan_twin {master_name} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  if {[dict exists $twins $master_name]} {
    return [dict get $twins $master_name]
  }
  return ""
}

proc is_scan_flop {master_name} {
  expr {[lsearch -exact {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} $master_name] >= 0}
}

# Registers of the design: every flop of the kit has a reset pin
proc is_register {master_name} {
  regexp {^sg13g2_s?dfrbpq?_[0-9]+$} $master_name
}

set lockup_latch sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo

# Liberty's default fanout limit holds for tie cells too.
set tie_fanout 8

set antenna_cell sg13g2_antennanp

# Port buffers drive wires across a partition and into the top, so they are taken at four times the
# smallest drive.
set port_buffer_cell sg13g2_buf_4

# Tracks
# The kit's own track offsets miss the cell pins; these pitches follow the cell grid.
proc make_tracks_for_kit {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Supplies of cells and SRAMs
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Cells that pass a clock on unchanged, with the input that a clock trace follows
proc clock_pass_input {master_name} {
  switch -glob -- $master_name {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate4sd* {
      return A
    }
    sg13g2_slgcp_* - sg13g2_lgcp_* {
      return CLK
    }
  }
  return ""
}

# Antenna diodes at the inputs
# A level's abstract carries no antenna areas, so the level above routes into it without seeing the gates
# behind its inputs, and this level does not see the metal outside. A diode therefore goes beside the first
# gate behind each input. The gates that a partition's outputs drive in the top need none: the top's own check
# sees all of their metal, and the partition's side of such a net is joined to its driver on Metal1.
proc add_input_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set diode [odb::dbInst_create $block $master "input_diode_$count"]
        [$diode findITerm A] connect $net
        lassign [[$iterm getInst] getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
        break
      }
    }
  }
  return $count
}
