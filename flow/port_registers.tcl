# Every register that a stream port meets or that drives it, and the logic between such a register and an output
# port, is put at the port's pin and held there through global placement, so that the placer builds the logic
# around it. flow/port_release.tcl hands the cells back to the legaliser.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset [expr { round($::env(PORT_REGISTER_INSET) * $dbu) }]
set column_step [expr { round(1.6 * $dbu) }]
set row_step [expr { round(0.54 * $dbu) }]
set ::bse_port_cells {}

proc port_side { bterm die } {
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } {
    return west
  } elseif { [$box xMax] >= [$die xMax] } {
    return east
  } elseif { [$box yMax] >= [$die yMax] } {
    return north
  }
  return south
}

# port paths as in the functional mode
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs

set placed [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match est_* $name] && ![string match res_* $name] } {
    continue
  }
  set port [get_ports $name]
  set input [expr { [get_property $port direction] == "input" }]
  if { $input } {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint]
  }

  # registers, and the cells between an output's registers and its pin
  set cells {}
  foreach path_end $ends {
    if { $input } {
      set pin [get_property $path_end endpoint]
      lappend cells [get_full_name [get_property $pin instance]]
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      set inst_name [get_full_name [get_property $pin instance]]
      if { $inst_name != "" } {
        lappend cells $inst_name
      }
      if { [get_full_name $pin] == $start } {
        break
      }
    }
  }

  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set side [port_side $bterm $die]
  set count 0
  foreach inst_name [lsort -unique $cells] {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" || [dict exists $placed $inst_name] } {
      continue
    }
    set master [$inst getMaster]
    # buffers are removed and made again by the placer
    if { [string match BUF* [$master getName]] } {
      continue
    }

    # a small block of columns and rows beside the pin, a column for every fourth cell
    set column [expr { $count % 4 }]
    set row [expr { ($count / 4 + 1) / 2 * (($count / 4) % 2 ? 1 : -1) }]
    switch $side {
      west {
        set x [expr { [$core xMin] + $inset + $column * $column_step }]
        set y [expr { $pin_y + $row * $row_step }]
      }
      east {
        set x [expr { [$core xMax] - $inset - [$master getWidth] - $column * $column_step }]
        set y [expr { $pin_y + $row * $row_step }]
      }
      north {
        set x [expr { $pin_x + $column * $column_step }]
        set y [expr { [$core yMax] - $inset - [$master getHeight] - abs($row) * $row_step }]
      }
      south {
        set x [expr { $pin_x + $column * $column_step }]
        set y [expr { [$core yMin] + $inset + abs($row) * $row_step }]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::bse_port_cells $inst
    dict set placed $inst_name $name
    incr count
  }
}

unset_case_analysis $test_inputs
puts "port registers: [llength $::bse_port_cells] cells held at their pins"
