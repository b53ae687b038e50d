# ECO procedures

# Find a pin or port by its full name. A pattern needs escaped brackets in an
# instance name and fails on them in a bus pin's name.
proc find_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ECO: no pin or port $name"
  }
  return $pin
}

# Return the net on a cell pin or a port
proc endpoint_net {pin} {
  if {[sta::sta_to_db_pin $pin] ne "NULL"} {
    return [get_nets -of_objects $pin]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "ECO: no net on [get_full_name $pin]"
  }
  return [sta::find_net [[$bterm getNet] getName]]
}

# Return the location in microns of a cell pin or a port
proc endpoint_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set name [get_full_name $pin]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "ECO: no cell pin or port $name"
    }
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
