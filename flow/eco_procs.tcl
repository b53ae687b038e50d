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

# Return the point halfway along an L-shaped route from (x0, y0) to (x1, y1)
# that crosses none of the boxes, each {x0 y0 x1 y1} in microns. The route
# with the horizontal leg first is tried first. With neither clear, the
# straight midpoint is returned.
proc route_midpoint {x0 y0 x1 y1 boxes} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner corner_x corner_y
    set clear 1
    foreach box $boxes {
      lassign $box left bottom right top
      foreach {ax ay bx by} [list $x0 $y0 $corner_x $corner_y $corner_x $corner_y $x1 $y1] {
        if {min($ax, $bx) < $right && max($ax, $bx) > $left && min($ay, $by) < $top && max($ay, $by) > $bottom} {
          set clear 0
        }
      }
    }
    if {!$clear} {
      continue
    }
    set first [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
    set half [expr {$length / 2.0}]
    if {$half <= $first} {
      set share [expr {$first > 0 ? $half / $first : 0.0}]
      return [list [expr {$x0 + ($corner_x - $x0) * $share}] [expr {$y0 + ($corner_y - $y0) * $share}]]
    }
    set share [expr {($half - $first) / ($length - $first)}]
    return [list [expr {$corner_x + ($x1 - $corner_x) * $share}] [expr {$corner_y + ($y1 - $corner_y) * $share}]]
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Find the flow's hold pads on the hold paths from the given ports, with each
# pad's delay and the endpoints behind it, at the session's corner. Returns
# two dicts: pad -> {delay_ps endpoints}, endpoint -> worst hold slack in ps.
# Path ends are read out before the next search, which frees them.
proc port_pad_findings {ports} {
  set pads [dict create]
  foreach path_end [find_timing_paths -path_delay min -from [get_ports $ports] \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> pad]} {
        dict set pads $pad {}
      }
    }
  }
  set slacks [dict create]
  foreach pad [dict keys $pads] {
    set arrivals {}
    foreach pin_name [list $pad/A $pad/Y] {
      set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
      lappend arrivals [[sta::vertex_worst_arrival_path $vertex min] arrival]
    }
    set delay [sta::time_sta_ui [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]]
    set endpoints [lsort -unique [lmap path_end [find_timing_paths -path_delay min -through [get_pins $pad/Y] \
      -group_path_count 100000 -endpoint_path_count 1] {get_full_name [$path_end pin]}]]
    foreach endpoint $endpoints {
      if {![dict exists $slacks $endpoint]} {
        set worst [lindex [find_timing_paths -path_delay min -to [find_endpoint $endpoint] -group_path_count 1] 0]
        dict set slacks $endpoint [format %.2f [sta::time_sta_ui [$worst slack]]]
      }
    }
    dict set pads $pad [list [format %.2f $delay] $endpoints]
  }
  return [list $pads $slacks]
}

# Choose the pads to take off so that every endpoint behind them keeps the
# target hold slack at every corner. findings is a dict of corner -> {pads
# slacks} as port_pad_findings returns them.
proc pads_to_trim {findings target_ps} {
  set budgets [dict create]
  set corners [dict keys $findings]
  set first [lindex $corners 0]
  set trimmed {}
  foreach pad [lsort -dictionary [dict keys [lindex [dict get $findings $first] 0]]] {
    set fits 1
    foreach corner $corners {
      lassign [dict get $findings $corner] pads slacks
      if {![dict exists $pads $pad]} {
        set fits 0
        break
      }
      lassign [dict get $pads $pad] delay endpoints
      foreach endpoint $endpoints {
        if {![dict exists $budgets $corner $endpoint]} {
          dict set budgets $corner $endpoint [expr {[dict get $slacks $endpoint] - $target_ps}]
        }
        if {[dict get $budgets $corner $endpoint] < $delay} {
          set fits 0
        }
      }
    }
    if {!$fits} {
      continue
    }
    foreach corner $corners {
      lassign [dict get [lindex [dict get $findings $corner] 0] $pad] delay endpoints
      foreach endpoint $endpoints {
        dict set budgets $corner $endpoint [expr {[dict get $budgets $corner $endpoint] - $delay}]
      }
    }
    lappend trimmed $pad
  }
  return $trimmed
}
