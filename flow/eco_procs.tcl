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
